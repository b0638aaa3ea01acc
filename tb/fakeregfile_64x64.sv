// Bench model of the 64-word macro, with the LEF's pins. A read and a write of
// one address in one cycle return the old word, as in the model of rtl/models.
// The bench can hold bits of one stage macro's read word at 1, to give MBIST a
// fault to find (fcc_bench_pkg::stuck_bits, by macro number).
module fakeregfile_64x64
  import fcc_bench_pkg::*;
(
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // The macro number comes from the instance path, u_tileT and u_stageK, which the
  // netlists keep in their flattened names.
  int number = -1;

  function automatic int digit_after(string path, string part);
    for (int i = 0; i + part.len() < path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part && path[i + part.len()] >= "0" && path[i + part.len()] <= "3") begin
        return int'(path[i + part.len()]) - int'("0");
      end
    end
    return -1;
  endfunction

  initial begin
    int tile;
    int plane;
    tile = digit_after($sformatf("%m"), "u_tile");
    plane = digit_after($sformatf("%m"), "u_stage");
    if (tile >= 0 && plane >= 0) begin
      number = 6 * tile + 2 + plane;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | ((number >= 0) ? stuck_bits[number] : 64'h0);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
