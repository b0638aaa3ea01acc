// Pending table of the tile's 512 (port, class) slots and the pick register
// (edge E5). A slot is set by the intake with its plane and marked in flight
// when picked. A try that took nothing marks its slot waiting for credit, and
// a pool write that can let it go ahead makes it pending again. A granted slot
// is cleared by its completion. A failed loan's slot stays in flight until the
// completion that refunds its E2E credit clears it, and the intake enters it
// again. A slot is eligible when it is pending, its plane holds a grant-slot
// credit and both of its macros have no other work claimed for the read cycle.
// The in-flight bit and the credit of a pick are updated from the pick
// register one cycle later, and the pick register masks them until then, which
// keeps the wide updates off the end of the pick path. For the same reason a
// lend claim cancels the pick made beside it instead of holding it off. The
// masks use the pick register without its cancel, so a cancelled slot and its
// plane's credit are held off for one extra cycle and the cancel stays off the
// pick path.
module fcc_tile_slots
  import fcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  // intake, one slot a cycle
  input  logic               enter,
  input  logic [8:0]         enter_slot,
  input  logic [1:0]         enter_plane,
  output logic [511:0]       occupied,

  // granted completions, tries that took nothing, and grant-slot credits
  input  logic               done_valid,
  input  logic               refund_valid,
  input  logic [8:0]         done_slot,
  input  logic               mark_valid,
  input  logic [8:0]         mark_slot,
  input  logic [1:0]         mark_plane,
  input  logic               mark_retry,
  input  logic               mark_loan,
  input  logic [PLANES-1:0]  slot_pop,

  // pool writes that wake waiting slots
  input  logic [1:0]         e2e_wake_valid,
  input  logic [13:0]        e2e_wake_addr,
  input  logic [PLANES-1:0]  stage_wake_valid,
  input  logic [PLANES*6-1:0] stage_wake_port,

  // pick
  input  logic               pick_enable,
  input  logic               cancel,
  input  logic [1:0]         e2e_busy,
  input  logic [PLANES-1:0]  stage_busy,
  output logic               pick_valid,
  output logic [8:0]         pick_slot,
  output logic [1:0]         pick_plane
);

  logic [511:0]      slot_valid;
  logic [511:0]      in_flight;
  logic [1023:0]     plane;
  logic [2:0]        credit [PLANES];
  logic [2:0]        credit_next [PLANES];
  logic [PLANES-1:0] one_credit;
  logic [PLANES-1:0] two_credits;
  logic [PLANES-1:0] plane_open;
  logic [511:0]      eligible;
  logic              found;
  logic [8:0]        found_slot;
  logic [1:0]        found_plane;
  logic              take;
  logic [511:0]      enter_hit;
  logic [511:0]      done_hit;
  logic [63:0]       port_wake;
  logic              mark_pending;
  logic [511:0]      to_wait;
  logic [511:0]      to_pending;
  logic [511:0]      woken;
  logic [511:0]      picked;
  logic [511:0]      pick_mask;
  logic              taken;
  logic              cancelled;

  // slot decoder, predecoded in three octets
  function automatic logic [511:0] decode(input logic [8:0] slot);
    logic [7:0] high;
    logic [7:0] middle;
    logic [7:0] low;
    logic [511:0] result;
    high = 8'b1 << slot[8:6];
    middle = 8'b1 << slot[5:3];
    low = 8'b1 << slot[2:0];
    for (int s = 0; s < 512; s++) begin
      result[s] = high[s/64] & middle[(s/8)%8] & low[s%8];
    end
    return result;
  endfunction

  assign enter_hit = decode(enter_slot) & {512{enter}};
  assign done_hit = decode(done_slot) & {512{done_valid || refund_valid}};
  assign picked = decode(pick_slot) & {512{pick_valid}};
  assign pick_mask = decode(pick_slot) & {512{taken}};

  // eligibility
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      plane_open[p] = (two_credits[p] || (one_credit[p] && !(taken && (pick_plane == 2'(p))))) && !stage_busy[p];
    end
    for (int s = 0; s < 512; s++) begin
      eligible[s] = slot_valid[s] & !in_flight[s] & !pick_mask[s] & plane_open[plane[2*s +: 2]] & !e2e_busy[(s / 4) % 2];
    end
  end

  fcc_tile_pick u_pick (
    .clk(clk),
    .rst_n(rst_n),
    .eligible(eligible),
    .plane(plane),
    .take(take),
    .found(found),
    .index(found_slot),
    .index_plane(found_plane)
  );

  assign take = pick_enable & found;

  // Wakes, by port. An E2E write and a stage write other than a pick or a
  // lend wake every class of their port: a stage write can also let another
  // plane lend, and one vector for both keeps the table's logic small.
  always_comb begin
    port_wake = '0;
    for (int m = 0; m < PLANES; m++) begin
      port_wake = port_wake | ({64{stage_wake_valid[m]}} & (64'd1 << stage_wake_port[6*m +: 6]));
    end
    for (int c = 0; c < 2; c++) begin
      port_wake = port_wake | ({64{e2e_wake_valid[c]}} & (64'd1 << e2e_wake_addr[7*c+1 +: 6]));
    end
  end

  // Slot states by (valid, in flight): empty 00, pending 10, in flight 11,
  // waiting 01. A wake at the port of a slot being marked makes the mark
  // pending, so only waiting slots need the wake vector.
  // A failed loan's slot stays in flight, so no wake and no retry can pick
  // it before its refund. The refund's completion clears it as a granted
  // one does, and the intake enters it again on the next edge.
  assign mark_pending = mark_retry || port_wake[mark_slot[8:3]];
  assign to_wait = decode(mark_slot) & {512{mark_valid && !mark_loan && !mark_pending}};
  assign to_pending = decode(mark_slot) & {512{mark_valid && !mark_loan && mark_pending}};

  always_comb begin
    for (int s = 0; s < 512; s++) begin
      woken[s] = port_wake[s / 8] & in_flight[s] & !slot_valid[s];
    end
  end

  assign occupied = slot_valid | in_flight;

  // table
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_valid <= '0;
      in_flight <= '0;
    end else begin
      slot_valid <= (slot_valid & ~done_hit & ~to_wait) | enter_hit | woken;
      in_flight <= (in_flight & ~done_hit & ~to_pending & ~woken) | picked;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (enter_hit[s]) begin
        plane[2*s +: 2] <= enter_plane;
      end
    end
  end

  // grant-slot credits, with their levels registered for the pick
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      credit_next[p] = credit[p]
                     + 3'(slot_pop[p])
                     + 3'(mark_valid && (mark_plane == 2'(p)))
                     - 3'(pick_valid && (pick_plane == 2'(p)));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (!rst_n || clear) begin
        credit[p] <= 3'(GRANT_FIFO_DEPTH);
        one_credit[p] <= 1'b1;
        two_credits[p] <= 1'b1;
      end else begin
        credit[p] <= credit_next[p];
        one_credit[p] <= credit_next[p] != 3'd0;
        two_credits[p] <= credit_next[p] > 3'd1;
      end
    end
  end

  // pick register
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      taken <= take;
      cancelled <= cancel;
    end
  end

  assign pick_valid = taken & !cancelled;

  always_ff @(posedge clk) begin
    pick_slot <= found_slot;
    pick_plane <= found_plane;
  end

  // The top's reset synchronizer keeps its power-up state for the first two
  // edges, so the checks below wait until a reset has reached this block.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // only a pending slot is picked, and only a slot in flight is marked, granted or refunded
  always @(posedge clk) begin
    if (rst_n && reset_seen && !clear) begin
      assert (!(pick_valid && !(slot_valid[pick_slot] && !in_flight[pick_slot])));
      assert (!(mark_valid && !(slot_valid[mark_slot] && in_flight[mark_slot])));
      assert (!(done_valid && !(slot_valid[done_slot] && in_flight[done_slot])));
      assert (!(refund_valid && !(slot_valid[done_slot] && in_flight[done_slot])));
      assert (!(done_valid && refund_valid));
    end
  end

  // every credit comes back exactly once
  always @(posedge clk) begin
    if (rst_n && reset_seen && !clear) begin
      for (int p = 0; p < PLANES; p++) begin
        int level;
        level = int'(credit[p]) + int'(slot_pop[p]) + int'(mark_valid && (mark_plane == 2'(p)))
              - int'(pick_valid && (pick_plane == 2'(p)));
        assert (level >= 0 && level <= GRANT_FIFO_DEPTH);
      end
    end
  end

endmodule
