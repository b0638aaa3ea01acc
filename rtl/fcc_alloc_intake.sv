// Allocator side of one tile. We reconcile each result in the cycle after it
// arrives, push a grant into the FIFO of its plane and send the completion.
// The tile takes a pool credit only when it is granted, so the one refund is
// the E2E credit of a loan whose lender failed.
// A borrowed grant also needs a ledger record. We offer the ledger a pending
// FIFO head, round-robin over the planes, and separately the incoming result,
// so that an uncontended borrow can be recorded as it is pushed.
module fcc_alloc_intake
  import fcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  accept,

  input  logic                  res_valid,
  input  logic [RES_W-1:0]      res_data,
  output logic                  cpl_valid,
  output logic [CPL_W-1:0]      cpl_data,

  output logic [PLANES-1:0]     head_ready,
  output logic [PLANES*21-1:0]  head_grant,
  input  logic [PLANES-1:0]     pop,

  output logic                  record_valid,
  output logic [5:0]            record_port,
  output logic [1:0]            record_plane,
  output logic [1:0]            record_lender,
  input  logic                  record_issue,

  output logic                  incoming_valid,
  output logic [5:0]            incoming_port,
  output logic [1:0]            incoming_plane,
  output logic [1:0]            incoming_lender,
  input  logic                  incoming_issue
);

  logic [5:0]        res_port;
  logic [2:0]        res_class;
  logic [1:0]        res_plane;
  logic              res_e2e_ok;
  logic              res_stage_ok;
  logic              res_borrowed;
  logic [1:0]        res_lender;
  logic [10:0]       res_balance;
  logic              taken;
  logic              granted;
  logic              borrow;
  logic [PLANES-1:0] push;
  logic [20:0]       push_grant;
  logic              push_pending;

  logic [PLANES-1:0] slot_record_valid;
  logic [5:0]        slot_record_port [PLANES];
  logic [1:0]        slot_record_lender [PLANES];
  logic [PLANES-1:0] slot_issue;
  logic [PLANES-1:0] plane_grant;
  logic [1:0]        plane_index;
  logic [1:0]        plane_first_q;

  // result fields
  assign res_port = res_data[5:0];
  assign res_class = res_data[8:6];
  assign res_plane = res_data[10:9];
  assign res_e2e_ok = res_data[11];
  assign res_stage_ok = res_data[12];
  assign res_borrowed = res_data[13];
  assign res_lender = res_data[15:14];
  assign res_balance = res_data[26:16];

  // reconcile
  assign taken = res_valid & accept;
  assign granted = res_e2e_ok & res_stage_ok;
  assign borrow = taken & granted & res_borrowed;
  assign push_grant = {res_borrowed, res_balance, res_class, res_port};
  assign push_pending = borrow & !incoming_issue;

  for (genvar k = 0; k < PLANES; k++) begin : gen_push
    assign push[k] = taken & granted & (res_plane == 2'(k));
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    cpl_data <= {res_e2e_ok & !res_stage_ok, granted, res_plane, res_class, res_port};
  end

  // grant FIFOs
  for (genvar k = 0; k < PLANES; k++) begin : gen_slot
    fcc_alloc_slot u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .push(push[k]),
      .push_grant(push_grant),
      .push_lender(res_lender),
      .push_pending(push_pending),
      .head_ready(head_ready[k]),
      .head_grant(head_grant[k*21 +: 21]),
      .pop(pop[k]),
      .record_valid(slot_record_valid[k]),
      .record_port(slot_record_port[k]),
      .record_lender(slot_record_lender[k]),
      .record_issue(slot_issue[k])
    );
  end

  // borrow record offered to the ledger
  fcc_alloc_rr4 u_plane_pick (
    .request(slot_record_valid),
    .first(plane_first_q),
    .grant(plane_grant),
    .index(plane_index)
  );

  assign record_valid = |slot_record_valid;
  assign record_plane = plane_index;
  assign slot_issue = plane_grant & {PLANES{record_issue}};

  always_comb begin
    record_port = 6'd0;
    record_lender = 2'd0;
    for (int k = 0; k < PLANES; k++) begin
      record_port = record_port | ({6{plane_grant[k]}} & slot_record_port[k]);
      record_lender = record_lender | ({2{plane_grant[k]}} & slot_record_lender[k]);
    end
  end

  // The incoming offer ignores sweep_start, because the clear drops what the
  // ledger issues in that cycle. This keeps the pin off the read address.
  assign incoming_valid = res_valid & granted & res_borrowed;
  assign incoming_port = res_port;
  assign incoming_plane = res_plane;
  assign incoming_lender = res_lender;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      plane_first_q <= 2'd0;
    end else if (record_issue) begin
      plane_first_q <= plane_index + 2'd1;
    end
  end

  // The top's reset synchronizer keeps its power-up state for the first two
  // edges, so the check below waits until a reset has reached this block.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no stage credit is taken without the E2E credit, and a loan takes both
  always @(posedge clk) begin
    if (rst_n && reset_seen && taken) begin
      assert (!(res_stage_ok && !res_e2e_ok));
      assert (!(res_borrowed && !granted));
    end
  end

endmodule
