module fcc_alloc
  import fcc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // modes and scan
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       mbist_mode,
  input  logic [ALLOC_CHAINS-1:0]    scan_in,
  output logic [ALLOC_CHAINS-1:0]    scan_out,

  // results from the tiles and completions back, index by tile
  input  logic [TILES-1:0]           res_valid,
  input  logic [TILES*RES_W-1:0]     res_data,
  output logic [TILES-1:0]           cpl_valid,
  output logic [TILES*CPL_W-1:0]     cpl_data,
  output logic [TILES*PLANES-1:0]    slot_pop,

  // ledger traffic, index by tile
  output logic [TILES-1:0]           lend_ready,
  input  logic [TILES-1:0]           rpq_valid,
  input  logic [TILES*RPQ_W-1:0]     rpq_data,
  output logic [TILES-1:0]           rpq_ready,
  output logic [TILES-1:0]           rpy_valid,
  output logic [TILES*RPY_W-1:0]     rpy_data,
  output logic [TILES-1:0]           owes_valid,
  output logic [TILES*OWES_W-1:0]    owes_data,

  // grant lanes, lane k carries plane k
  output logic [LANES-1:0]           gnt_valid,
  output logic [LANES*GNT_W-1:0]     gnt_data,
  input  logic [LANES-1:0]           gnt_ready,

  // sweep and indirect access to the ledger
  input  logic                       sweep_start,
  output logic                       sweep_busy,
  input  logic                       mnt_valid,
  input  logic                       mnt_write,
  input  logic                       mnt_macro,
  input  logic [6:0]                 mnt_addr,
  input  logic [63:0]                mnt_wdata,
  output logic                       mnt_ack,
  output logic [63:0]                mnt_rdata,

  // MBIST
  input  logic [BIST_W-1:0]          bist_bus,
  output logic [1:0]                 bist_fail
);

endmodule
