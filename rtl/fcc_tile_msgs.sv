// Completions and repay results from the allocator, both taken in the cycle
// they arrive. A granted completion is registered and clears its slot in the
// pending table, and the refund of a failed loan goes to its E2E pool. A repay result waits in a small buffer until
// each stage macro that it touches has taken its update. The buffer holds as
// many results as the tile lets repay requests be outstanding, so it never
// overflows.
module fcc_tile_msgs
  import fcc_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                accept,

  input  logic                cpl_valid,
  input  logic [CPL_W-1:0]    cpl_data,
  input  logic                rpy_valid,
  input  logic [RPY_W-1:0]    rpy_data,

  // granted completion to the pending table
  output logic                done_valid,
  output logic [8:0]          done_slot,
  output logic [1:0]          done_plane,

  // refund of a failed loan
  output logic [1:0]          e2e_refund_valid,
  output logic [6:0]          e2e_refund_addr,
  output logic                e2e_refund_half,

  // repay updates, one per stage macro
  output logic [PLANES-1:0]   repay_valid,
  output logic [5:0]          repay_addr,
  output logic [PLANES*6-1:0] repay_amount,
  output logic [PLANES*5-1:0] repay_loaned,
  input  logic [PLANES-1:0]   repay_take,
  output logic                repay_retire
);

  localparam int USED_W = $clog2(DEPTH + 1);

  logic               cpl_q_valid;
  logic [10:0]        cpl_q;

  logic [USED_W-1:0]  used;
  logic [RPY_W-1:0]   entry [DEPTH];
  logic [PLANES-1:0]  pending [DEPTH];
  logic [PLANES-1:0]  left;
  logic               push;
  logic [USED_W-1:0]  write_at;
  logic [PLANES-1:0]  push_pending;
  logic [PLANES*6-1:0] push_amount;

  // Split a repay result by stage macro: the borrower gets the remainder and
  // each lender the amount repaid to it, which also leaves its loaned count.
  function automatic logic [PLANES*5-1:0] repaid(input logic [RPY_W-1:0] rpy);
    logic [PLANES*5-1:0] result;
    result = '0;
    for (int m = 0; m < PLANES; m++) begin
      for (int d = 1; d < PLANES; d++) begin
        if (rpy[7:6] + 2'(d) == 2'(m)) begin
          result[5*m +: 5] = rpy[14 + 5*(d-1) +: 5];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [PLANES*6-1:0] added(input logic [RPY_W-1:0] rpy);
    logic [PLANES*5-1:0] lent;
    logic [PLANES*6-1:0] result;
    lent = repaid(rpy);
    for (int m = 0; m < PLANES; m++) begin
      result[6*m +: 6] = (rpy[7:6] == 2'(m)) ? rpy[13:8] : {1'b0, lent[5*m +: 5]};
    end
    return result;
  endfunction

  // completion register, with the refund decoded by macro because the pick
  // mask is built from it
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cpl_q_valid <= 1'b0;
      e2e_refund_valid <= '0;
    end else begin
      cpl_q_valid <= cpl_valid && accept && cpl_data[11];
      for (int c = 0; c < 2; c++) begin
        e2e_refund_valid[c] <= cpl_valid && accept && cpl_data[12] && (cpl_data[8] == c[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    cpl_q <= cpl_data[10:0];
  end

  assign done_valid = cpl_q_valid;
  assign done_slot = {cpl_q[5:0], cpl_q[8:6]};
  assign done_plane = cpl_q[10:9];

  assign e2e_refund_addr = {cpl_q[5:0], cpl_q[7]};
  assign e2e_refund_half = cpl_q[6];

  // repay buffer, head in entry 0
  always_comb begin
    push_amount = added(rpy_data);
    for (int m = 0; m < PLANES; m++) begin
      push_pending[m] = push_amount[6*m +: 6] != 6'd0;
    end
  end

  assign push = rpy_valid & accept;
  assign left = pending[0] & ~repay_take;
  assign repay_retire = (used != '0) && (left == '0);
  assign write_at = used - USED_W'(repay_retire);

  assign repay_valid = pending[0] & {PLANES{used != '0}};
  assign repay_amount = added(entry[0]);
  assign repay_loaned = repaid(entry[0]);
  assign repay_addr = entry[0][5:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      used <= '0;
    end else begin
      used <= used + USED_W'(push) - USED_W'(repay_retire);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_at == USED_W'(i))) begin
        entry[i] <= rpy_data;
        pending[i] <= push_pending;
      end else if (repay_retire && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i + 1) % DEPTH];
        pending[i] <= pending[(i + 1) % DEPTH];
      end else if (i == 0) begin
        pending[i] <= left;
      end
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

  // the outstanding limit of the repay requests keeps this buffer from overflowing
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && (write_at == USED_W'(DEPTH))));
    end
  end

endmodule
