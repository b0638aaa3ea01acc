// One flop station of the pass-through cell bus, with no reset.
module fcc_pt_station
  import fcc_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] d,
  output logic [PT_W-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
