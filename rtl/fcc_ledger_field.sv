// Update of the three counts that one borrowing plane owes, for a borrow
// record or a repay. A repay pays lenders +1, +2 and +3 in turn, each up to
// its count, and returns what is left.
module fcc_ledger_field (
  input  logic [14:0] owed,
  input  logic        borrow,
  input  logic [1:0]  distance,
  input  logic [5:0]  count,
  output logic [14:0] new_owed,
  output logic [5:0]  remainder,
  output logic [14:0] repaid
);

  logic [4:0]  owed1;
  logic [4:0]  owed2;
  logic [4:0]  owed3;
  logic [14:0] borrow_owed;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  over1;
  logic [7:0]  over2;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  over3;
  logic [4:0]  left1;
  logic [4:0]  left2;
  logic [4:0]  left3;
  logic [4:0]  kept1;
  logic [4:0]  kept2;
  logic [4:0]  kept3;

  assign owed1 = owed[4:0];
  assign owed2 = owed[9:5];
  assign owed3 = owed[14:10];

  // borrow record
  assign borrow_owed[4:0] = owed1 + {4'd0, distance == 2'd1};
  assign borrow_owed[9:5] = owed2 + {4'd0, distance == 2'd2};
  assign borrow_owed[14:10] = owed3 + {4'd0, distance == 2'd3};

  // Repay split. overN is what the first N lenders are owed beyond the stage
  // count, computed as one multi-operand sum so that no step waits for the
  // one before it. Lender N keeps its whole count while the stage count does
  // not reach past lender N-1, and keeps what is over otherwise. Each kept
  // count fits in five bits, so the low five bits of overN are enough.
  assign over1 = {3'd0, owed1} - {2'd0, count};
  assign over2 = {3'd0, owed1} + {3'd0, owed2} - {2'd0, count};
  assign over3 = {3'd0, owed1} + {3'd0, owed2} + {3'd0, owed3} - {2'd0, count};
  assign left1 = over1[7] ? 5'd0 : over1[4:0];
  assign left2 = over2[7] ? 5'd0 : over2[4:0];
  assign left3 = over3[7] ? 5'd0 : over3[4:0];
  assign kept1 = left1;
  assign kept2 = over1[7] ? left2 : owed2;
  assign kept3 = over2[7] ? left3 : owed3;

  assign new_owed = borrow ? borrow_owed : {kept3, kept2, kept1};
  assign repaid = {owed3 - kept3, owed2 - kept2, owed1 - kept1};
  assign remainder = over3[7] ? 6'(-over3) : 6'd0;

endmodule
