// Result register of the tile (edge E7, E8 with a loan). The pick stage holds
// the request during its pool read. A request that found E2E credit, an empty
// stage entry and a lend claim waits one more cycle for the lender's update,
// which always comes in that cycle because the claim was made one cycle ahead.
// A try that took nothing is marked in the pending table one edge after its
// result, as waiting for credit or, when a loan could not be claimed, as
// pending again. A failed loan's mark only returns its grant-slot credit.
module fcc_tile_result
  import fcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                kill,

  // pick register and loan claim (E5)
  input  logic                pick_valid,
  input  logic [8:0]          pick_slot,
  input  logic [1:0]          pick_plane,
  input  logic                lend_go,
  input  logic [1:0]          lender,
  input  logic                lendable,

  // pool outcomes, and each outcome handed to the other pool
  input  logic [1:0]          e2e_nonzero,
  input  logic [1:0]          e2e_taken,
  input  logic [21:0]         e2e_balance,
  input  logic [PLANES-1:0]   stage_nonzero,
  input  logic [PLANES-1:0]   stage_taken,
  input  logic [PLANES-1:0]   lend_ok,
  output logic                pick_e2e_nonzero,
  output logic                pick_stage_nonzero,
  output logic                pick_lend,

  // stage writes that can let a waiting request go ahead
  input  logic [PLANES-1:0]   stage_wake_valid,
  input  logic [PLANES*6-1:0] stage_wake_port,

  output logic                borrow_go,
  output logic                res_valid,
  output logic [RES_W-1:0]    res_data,

  // mark of a try that took nothing
  output logic                mark_valid,
  output logic [8:0]          mark_slot,
  output logic [1:0]          mark_plane,
  output logic                mark_retry,
  output logic                mark_loan
);

  logic        read_valid;
  logic [8:0]  read_slot;
  logic [1:0]  read_plane;
  logic        read_lend;
  logic        read_lendable;
  logic        read_woken;
  logic [1:0]  read_lender;
  logic [1:0]  borrow_lender;
  logic        found_e2e;
  logic        found_stage;
  logic        took_e2e;
  logic        took_stage;
  logic [10:0] found_balance;
  logic        borrow_next;
  logic        failed;
  logic        retry;
  logic        lent;
  logic        pick_woken;
  logic        now_woken;

  // stage writes at the port of a try in flight
  always_comb begin
    pick_woken = 1'b0;
    now_woken = 1'b0;
    for (int m = 0; m < PLANES; m++) begin
      pick_woken = pick_woken | (stage_wake_valid[m] && (stage_wake_port[6*m +: 6] == pick_slot[8:3]));
      now_woken = now_woken | (stage_wake_valid[m] && (stage_wake_port[6*m +: 6] == read_slot[8:3]));
    end
  end

  // pick stage, at the pool read (E6)
  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= pick_slot;
    read_plane <= pick_plane;
    read_lend <= lend_go;
    read_lendable <= lendable;
    read_woken <= pick_woken;
    read_lender <= lender;
  end

  // outcome of the two pool reads
  assign found_e2e = e2e_nonzero[read_slot[2]];
  assign found_balance = e2e_balance[11*read_slot[2] +: 11];
  assign found_stage = stage_nonzero[read_plane];
  assign took_e2e = e2e_taken[read_slot[2]];
  assign took_stage = stage_taken[read_plane];
  assign borrow_next = read_valid && read_lend && found_e2e && !found_stage;
  assign lent = lend_ok[borrow_lender];

  assign pick_e2e_nonzero = found_e2e;
  assign pick_stage_nonzero = found_stage;
  assign pick_lend = read_lend;

  // A try that took nothing waits for credit, except one whose stage entry
  // was empty while another plane could lend but no claim was made.
  assign failed = read_valid && !borrow_next && !(found_e2e && found_stage);
  assign retry = found_e2e && !found_stage && read_lendable && !read_lend;

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      borrow_go <= 1'b0;
      res_valid <= 1'b0;
      mark_valid <= 1'b0;
      mark_loan <= 1'b0;
    end else begin
      borrow_go <= borrow_next;
      res_valid <= (read_valid && !borrow_next) || borrow_go;
      mark_valid <= failed || (borrow_go && !lent);
      mark_loan <= borrow_go;
    end
  end

  always_ff @(posedge clk) begin
    borrow_lender <= read_lender;
  end

  // No wake is lost between the pool read and the mark. The lend claim sees
  // stage writes up to E4 and the pool read sees them up to E6. A stage wake
  // reaches the pending table one edge after its write, so writes at E5 and
  // E6 are caught here, one at E7 meets the mark in the table at E8, where
  // the wake wins, and later ones find the slot waiting. An E2E wake reaches
  // the table at its own write edge. The read sees E2E writes up to E6, the
  // macro's write at E7 is the pick's own, and one at E8 meets the mark. A
  // failed loan took an E2E credit, so its slot stays in flight past its
  // mark at E9 until the completion that refunds that credit.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      mark_slot <= read_slot;
      mark_plane <= read_plane;
      mark_retry <= retry || read_woken || now_woken;
    end
  end

  // result word: balance, lender, borrowed, stage taken, E2E taken, plane, class, port
  always_ff @(posedge clk) begin
    if (borrow_go) begin
      res_data[12] <= lent;
      res_data[13] <= lent;
      res_data[15:14] <= lent ? borrow_lender : 2'd0;
    end else begin
      res_data <= {found_balance, 2'd0, 1'b0, took_stage, took_e2e, read_plane, read_slot[2:0], read_slot[8:3]};
    end
  end

  // The top's reset synchronizer keeps its power-up state for the first two
  // edges, so the checks below wait until a reset has reached this block.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the pick after a lend claim is held off, so the two results never meet
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(borrow_go && read_valid));
    end
  end

  // a pick takes both pools or neither, except the E2E credit of a loan
  always @(posedge clk) begin
    if (rst_n && reset_seen && read_valid) begin
      assert (took_e2e == (found_e2e && (found_stage || read_lend)));
      assert (took_stage == (found_e2e && found_stage));
      assert (!(took_e2e && !took_stage && !borrow_next));
    end
  end

endmodule
