module fcc_top
  import fcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // request lanes
  input  logic [LANES-1:0]         req_valid,
  output logic [LANES-1:0]         req_ready,
  input  logic [LANES*REQ_W-1:0]   req_data,

  // grant lanes
  output logic [LANES-1:0]         gnt_valid,
  input  logic [LANES-1:0]         gnt_ready,
  output logic [LANES*GNT_W-1:0]   gnt_data,

  // credit return lanes
  input  logic [PLANES-1:0]        ret_valid,
  input  logic [PLANES*RET_W-1:0]  ret_data,

  // pass-through cell bus
  input  logic [PT_W-1:0]          pt_in,
  output logic [PT_W-1:0]          pt_out,

  // configuration ring
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [RING_W-1:0]        ring_in,
  output logic [RING_W-1:0]        ring_out,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     mbist_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
