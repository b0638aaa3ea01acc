module fcc_tile
  import fcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // modes and scan
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      mbist_mode,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out,

  // requests from the top, one word per lane
  input  logic [LANES-1:0]          in_valid,
  input  logic [LANES*IN_W-1:0]     in_data,
  output logic [LANES-1:0]          in_ready,

  // returns from the top, one word per plane
  input  logic [PLANES-1:0]         ret_valid,
  input  logic [PLANES*TRET_W-1:0]  ret_data,

  // results to the allocator and completions back
  output logic                      res_valid,
  output logic [RES_W-1:0]          res_data,
  input  logic                      cpl_valid,
  input  logic [CPL_W-1:0]          cpl_data,
  input  logic [PLANES-1:0]         slot_pop,

  // ledger traffic
  input  logic                      lend_ready,
  output logic                      rpq_valid,
  output logic [RPQ_W-1:0]          rpq_data,
  input  logic                      rpq_ready,
  input  logic                      rpy_valid,
  input  logic [RPY_W-1:0]          rpy_data,
  input  logic                      owes_valid,
  input  logic [OWES_W-1:0]         owes_data,

  // configuration, sweep and indirect access
  input  logic [CFG_W-1:0]          cfg,
  input  logic                      sweep_start,
  output logic                      sweep_busy,
  output logic                      ready,
  input  logic                      mnt_valid,
  input  logic                      mnt_write,
  input  logic [2:0]                mnt_macro,
  input  logic [6:0]                mnt_addr,
  input  logic [63:0]               mnt_wdata,
  output logic                      mnt_ack,
  output logic [63:0]               mnt_rdata,

  // event pulses for the top's counters
  output logic [PLANES-1:0]         evt_ret_drop,
  output logic [5:0]                evt_overflow,

  // MBIST
  input  logic [BIST_W-1:0]         bist_bus,
  output logic [5:0]                bist_fail
);

endmodule
