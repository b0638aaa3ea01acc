// New ledger word for a borrow record or a repay of one plane. All four
// planes' fields are updated in parallel and the plane picks one afterwards,
// which keeps the plane select off the front of the read-modify-write path.
module fcc_ledger_update (
  input  logic [63:0] word,
  input  logic        borrow,
  input  logic [1:0]  plane,
  input  logic [1:0]  lender,
  input  logic [5:0]  count,
  output logic [63:0] new_word,
  output logic        owes,
  output logic [5:0]  remainder,
  output logic [14:0] repaid
);

  logic [1:0]  distance;
  logic [14:0] new_owed [4];
  logic [5:0]  field_remainder [4];
  logic [14:0] field_repaid [4];

  assign distance = lender - plane;

  for (genvar k = 0; k < 4; k++) begin : gen_field
    fcc_ledger_field u_field (
      .owed(word[15*k +: 15]),
      .borrow(borrow),
      .distance(distance),
      .count(count),
      .new_owed(new_owed[k]),
      .remainder(field_remainder[k]),
      .repaid(field_repaid[k])
    );

    assign new_word[15*k +: 15] = (plane == 2'(k)) ? new_owed[k] : word[15*k +: 15];
  end

  assign new_word[63:60] = word[63:60];
  assign owes = |new_owed[plane];
  assign remainder = field_remainder[plane];
  assign repaid = field_repaid[plane];

endmodule
