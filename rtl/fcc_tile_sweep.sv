// Init sweep and the tile's ready level. The cycle after sweep_start clears
// the tile's state, then 128 cycles issue one write per word address to every
// pipeline, and sweep_busy falls once the last write has reached the loan
// control. The ready register follows the registered mbist_mode one edge
// later, so returns take the unregistered level, open, which changes on the
// same edge as the mode register.
module fcc_tile_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,
  input  logic       sweep_start,
  output logic       sweep_busy,
  output logic       clear,
  output logic       sweep_valid,
  output logic [6:0] sweep_addr,
  output logic       ready,
  output logic       ready_next,
  output logic       open
);

  // last address issued at 127, written two edges later, seen by the loan
  // control one edge after that
  localparam logic [7:0] LAST = 8'd130;

  logic [7:0] count;
  logic       swept;
  logic       busy_next;
  logic       swept_next;
  logic       ending;

  assign ending = sweep_busy && !clear && (count == LAST);
  assign busy_next = sweep_start || (sweep_busy && !ending);
  assign swept_next = swept || ending;
  assign ready_next = swept_next && !busy_next && !mbist_mode;
  assign open = swept && !sweep_busy && !mbist_mode;

  assign sweep_valid = sweep_busy && !clear && !count[7];
  assign sweep_addr = count[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      clear <= 1'b0;
      swept <= 1'b0;
      ready <= 1'b0;
      count <= '0;
    end else begin
      sweep_busy <= busy_next;
      clear <= sweep_start;
      swept <= swept_next;
      ready <= ready_next;
      if (sweep_start) begin
        count <= '0;
      end else if (sweep_busy && !clear) begin
        count <= count + 8'd1;
      end
    end
  end

endmodule
