// Loan control. Two bits per (plane, port) follow every stage write: low (the
// balance may be near zero) and can-lend (balance above floor, loaned below
// LOAN_MAX). When the pick register holds a request whose stage entry is low,
// we claim the next read of a lender macro at the same port, chosen
// round-robin among the other planes that can lend, and cancel the pick made
// in the same cycle so that the borrowed result can take the following result
// cycle.
module fcc_tile_lend
  import fcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,

  // stage writes, one port per stage macro
  input  logic [PLANES-1:0]    update_valid,
  input  logic [PLANES*6-1:0]  update_addr,
  input  logic [PLANES*16-1:0] update_balance,
  input  logic [PLANES*16-1:0] update_loaned,
  input  logic [PLANES*16-1:0] update_floor,

  // pick register
  input  logic                 pick_valid,
  input  logic [5:0]           pick_port,
  input  logic [1:0]           pick_plane,

  input  logic                 lend_ready,
  input  logic [PLANES-1:0]    avoid,
  output logic                 cancel_pick,
  output logic                 lendable,
  output logic [PLANES-1:0]    lend_valid,
  output logic                 lend_go,
  output logic [1:0]           lender
);

  // A pick reads its stage entry two edges after the low bit it looks up was
  // last written, and each of those edges can carry one decrement, so an entry
  // counts as low at 2 or less. A pick that finds the bit clear always finds
  // credit.
  localparam logic [15:0] LOW_MARK = 16'd2;

  logic [63:0]       low [PLANES];
  logic [63:0]       can_lend [PLANES];
  logic [1:0]        last_lender [PLANES];
  logic [PLANES-1:0] candidate;
  logic [PLANES-1:0] able;
  logic [PLANES-1:0] win;
  logic              armed;

  // follow the stage writes
  always_ff @(posedge clk) begin
    for (int m = 0; m < PLANES; m++) begin
      if (!rst_n || clear) begin
        low[m] <= '0;
        can_lend[m] <= '0;
      end else if (update_valid[m]) begin
        low[m][update_addr[6*m +: 6]] <= (update_balance[16*m +: 16] <= LOW_MARK);
        can_lend[m][update_addr[6*m +: 6]] <= (update_balance[16*m +: 16] > update_floor[16*m +: 16])
                                             && (update_loaned[16*m +: 16] < 16'(LOAN_MAX));
      end
    end
  end

  // Lenders for the picked port. A plane that can lend but whose macro is
  // avoided this cycle still counts as lendable, so that the request is tried
  // again rather than left waiting.
  always_comb begin
    for (int j = 0; j < PLANES; j++) begin
      able[j] = can_lend[j][pick_port] && (pick_plane != 2'(j));
      candidate[j] = able[j] && !avoid[j];
    end
    armed = pick_valid && low[pick_plane][pick_port] && (|candidate);
  end

  assign lendable = |able;

  fcc_tile_rr4 u_rr (
    .request(candidate),
    .last(last_lender[pick_plane]),
    .grant(win),
    .index(lender)
  );

  // lend_ready is left out of the cancel so that the pin reaches few flops
  assign cancel_pick = armed;
  assign lend_go = armed & lend_ready;
  assign lend_valid = win & {PLANES{lend_go}};

  always_ff @(posedge clk) begin
    for (int k = 0; k < PLANES; k++) begin
      if (!rst_n) begin
        last_lender[k] <= 2'(k);
      end else if (lend_go && (pick_plane == 2'(k))) begin
        last_lender[k] <= lender;
      end
    end
  end

endmodule
