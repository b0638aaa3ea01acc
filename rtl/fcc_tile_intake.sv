// Request intake: four lane buffers of two words, each with a registered
// in_ready, so a lane runs at one word a cycle. One head word a cycle enters
// the pending table, taken round-robin among the lanes whose head finds its
// slot free. A head that carries the same slot as the head of a lower lane
// waits, so that such requests enter in lane order. The winner is registered
// before it reaches the table, since the table's 512 slot decodes and 1,024
// plane bits lie too far from the heads' slot lookup for one cycle. A head
// whose slot matches the registered winner waits as if the slot were set.
// In the cycle of a refund's completion, which clears its failed loan's
// slot, no head enters, and the register takes that slot and its plane
// again, so that the request is tried once more.
module fcc_tile_intake
  import fcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  run,
  input  logic                  run_next,

  input  logic [LANES-1:0]      in_valid,
  input  logic [LANES*IN_W-1:0] in_data,
  output logic [LANES-1:0]      in_ready,

  input  logic [511:0]          slot_valid,
  input  logic                  refund,
  input  logic [8:0]            refund_slot,
  input  logic [1:0]            refund_plane,
  output logic                  enter,
  output logic [8:0]            enter_slot,
  output logic [1:0]            enter_plane
);

  logic [IN_W-1:0]  head [LANES];
  logic [IN_W-1:0]  second [LANES];
  logic [1:0]       count [LANES];
  logic [8:0]       slot [LANES];
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] can_enter;
  logic [LANES-1:0] win;
  logic [1:0]       win_lane;
  logic [1:0]       last_lane;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] push;
  logic             take;
  logic [8:0]       take_slot;
  logic [1:0]       take_plane;

  // heads that may enter
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_valid[i] = count[i] != 2'd0;
      slot[i] = {head[i][5:0], head[i][8:6]};
    end
    for (int i = 0; i < LANES; i++) begin
      can_enter[i] = run & !refund & head_valid[i] & !slot_valid[slot[i]] & !(enter && (enter_slot == slot[i]));
      for (int j = 0; j < LANES; j++) begin
        if ((j < i) && head_valid[j] && (slot[j] == slot[i])) begin
          can_enter[i] = 1'b0;
        end
      end
    end
  end

  // round-robin over the lanes
  fcc_tile_rr4 u_rr (
    .request(can_enter),
    .last(last_lane),
    .grant(win),
    .index(win_lane)
  );

  always_comb begin
    take = |can_enter;
    take_slot = '0;
    take_plane = '0;
    for (int i = 0; i < LANES; i++) begin
      take_slot = take_slot | (slot[i] & {9{win[i]}});
      take_plane = take_plane | (head[i][10:9] & {2{win[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else if (take) begin
      last_lane <= win_lane;
    end
  end

  // the winner's register in front of the table
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      enter <= 1'b0;
    end else begin
      enter <= take || refund;
    end
  end

  always_ff @(posedge clk) begin
    if (refund) begin
      enter_slot <= refund_slot;
      enter_plane <= refund_plane;
    end else if (take) begin
      enter_slot <= take_slot;
      enter_plane <= take_plane;
    end
  end

  // lane buffers
  assign pop = win & {LANES{take}};
  assign push = in_valid & in_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n || clear) begin
        count[i] <= '0;
        in_ready[i] <= 1'b0;
      end else begin
        count[i] <= count[i] + 2'(push[i]) - 2'(pop[i]);
        in_ready[i] <= run_next && ((count[i] + 2'(push[i]) - 2'(pop[i])) != 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (push[i] && (count[i] - 2'(pop[i]) == 2'd0)) begin
        head[i] <= in_data[i*IN_W +: IN_W];
      end else if (pop[i]) begin
        head[i] <= second[i];
      end
      if (push[i] && (count[i] - 2'(pop[i]) == 2'd1)) begin
        second[i] <= in_data[i*IN_W +: IN_W];
      end
    end
  end

endmodule
