// Grant lane of one plane. The four tiles' FIFO heads for the plane are taken
// round-robin into the output register, which holds while gnt_ready is low.
// While hold is 1 no head is taken, and a grant already presented stays
// until its transfer.
module fcc_alloc_lane
  import fcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 hold,

  input  logic [TILES-1:0]     head_ready,
  input  logic [TILES*21-1:0]  head_grant,
  output logic [TILES-1:0]     pop,
  output logic [TILES-1:0]     slot_pop,

  output logic                 gnt_valid,
  output logic [GNT_W-1:0]     gnt_data,
  input  logic                 gnt_ready
);

  logic [TILES-1:0] pick;
  logic [1:0]       pick_index;
  logic [1:0]       first_q;
  logic [20:0]      chosen;
  logic [22:0]      word;
  logic             advance;
  logic             load;

  fcc_alloc_rr4 u_tile_pick (
    .request(head_ready),
    .first(first_q),
    .grant(pick),
    .index(pick_index)
  );

  // grant word
  always_comb begin
    chosen = 21'd0;
    for (int t = 0; t < TILES; t++) begin
      chosen = chosen | ({21{pick[t]}} & head_grant[t*21 +: 21]);
    end
  end

  assign word = {chosen[20:6], pick_index, chosen[5:0]};

  // Everything above comes from flops. gnt_ready arrives late, so it only
  // gates the final enables below.
  assign advance = !gnt_valid | gnt_ready;
  assign load = advance & (|head_ready) & !hold;
  assign pop = pick & {TILES{load}};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      gnt_valid <= 1'b0;
      first_q <= 2'd0;
      slot_pop <= '0;
    end else begin
      if (advance) begin
        gnt_valid <= (|head_ready) && !hold;
      end
      if (load) begin
        first_q <= pick_index + 2'd1;
      end
      slot_pop <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      gnt_data <= {~^word, word};
    end
  end

endmodule
