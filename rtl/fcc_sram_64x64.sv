// Pool macro with its MBIST collar. In mbist_mode the collar takes every macro
// pin from the broadcast bus and checks each read one cycle after it is issued.
module fcc_sram_64x64
  import fcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              ren,
  input  logic [5:0]        raddr,
  output logic [63:0]       rdata,
  input  logic              wen,
  input  logic [5:0]        waddr,
  input  logic [63:0]       wdata,
  input  logic [63:0]       wmask,

  input  logic              mbist_mode,
  input  logic [BIST_W-1:0] bist_q,
  output logic              bist_fail
);

  logic              bist_hit;
  logic              macro_ren;
  logic              macro_wen;
  logic [5:0]        macro_raddr;
  logic [5:0]        macro_waddr;
  logic [63:0]       macro_wdata;
  logic [63:0]       macro_wmask;
  logic              check_q;
  logic              expect_q;

  // A 64-word macro takes part only in the lower half of the broadcast sweep.
  assign bist_hit = ~bist_q[6];

  // collar mux
  assign macro_ren = mbist_mode ? (bist_q[8] & bist_hit) : ren;
  assign macro_wen = mbist_mode ? (bist_q[7] & bist_hit) : wen;
  assign macro_raddr = mbist_mode ? bist_q[5:0] : raddr;
  assign macro_waddr = mbist_mode ? bist_q[5:0] : waddr;
  assign macro_wdata = mbist_mode ? {64{bist_q[9]}} : wdata;
  assign macro_wmask = mbist_mode ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

  // read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_q <= mbist_mode & bist_q[10] & bist_q[8] & bist_hit;
      expect_q <= bist_q[11];
      if (mbist_mode & bist_q[12]) begin
        bist_fail <= 1'b0;
      end else if (check_q && (rdata != {64{expect_q}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
