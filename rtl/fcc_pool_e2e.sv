// Read-modify-write pipeline of one E2E macro. One operation a cycle is read
// at edge n and written back at edge n+1. The macro returns the old word when
// it reads a word that is written in the same cycle, so the balance just
// written is forwarded by word address, half by half. Work is taken in the
// order sweep, refund, ring access that has waited, return, ring access, and
// the pick uses a read that nothing else claimed (busy low one cycle before).
// A pick takes its credit only when the pick's stage entry has credit too, or
// when a loan has been claimed for it.
module fcc_pool_e2e
  import fcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // sweep
  input  logic        sweep_valid,
  input  logic [6:0]  sweep_addr,
  input  logic [63:0] sweep_word,

  // refund from a completion
  input  logic        refund_valid,
  input  logic [6:0]  refund_addr,
  input  logic        refund_half,

  // return
  input  logic        ret_valid,
  input  logic [6:0]  ret_addr,
  input  logic        ret_half,
  input  logic [5:0]  ret_count,
  output logic        ret_take,

  // indirect access
  input  logic        mnt_valid,
  input  logic        mnt_urgent,
  input  logic        mnt_write,
  input  logic [6:0]  mnt_addr,
  input  logic [63:0] mnt_data,
  output logic        mnt_take,
  output logic        mnt_done,
  output logic [63:0] mnt_word,

  // pick
  input  logic        pick_valid,
  input  logic [6:0]  pick_addr,
  input  logic        pick_half,
  input  logic        pick_stage_nonzero,
  input  logic        pick_lend,
  output logic        busy,
  output logic        pick_nonzero,
  output logic        pick_taken,
  output logic [10:0] pick_balance,
  output logic        overflow,

  // word that a return, refund or ring write changes, at its write edge
  output logic        wake_valid,
  output logic [6:0]  wake_addr,

  // macro
  output logic        ren,
  output logic [6:0]  raddr,
  input  logic [63:0] rdata,
  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [63:0] wmask
);

  localparam logic [2:0] KIND_PICK = 3'd0;
  localparam logic [2:0] KIND_ADD = 3'd1;
  localparam logic [2:0] KIND_READ = 3'd2;
  localparam logic [2:0] KIND_WRITE = 3'd3;
  localparam logic [2:0] KIND_SWEEP = 3'd4;

  // issue register, read at the next edge
  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic [6:0]  issue_addr;
  logic        issue_half;
  logic [5:0]  issue_amount;

  // refund displaced by a ring write
  logic        hold_valid;
  logic [6:0]  hold_addr;
  logic        hold_half;

  // update stage, between the read and the write
  logic        op_valid;
  logic [2:0]  op_kind;
  logic [6:0]  op_addr;
  logic        op_half;
  logic [5:0]  op_amount;
  logic        forward_low;
  logic        forward_high;
  logic        use_forward;
  logic        use_high;
  logic        use_low;
  logic [15:0] forward_balance;

  logic        next_valid;
  logic [2:0]  next_kind;
  logic [6:0]  next_addr;
  logic        next_half;
  logic [5:0]  next_amount;
  logic        blocked;
  logic        hold_take;
  logic        refund_take;
  logic [6:0]  read_addr;
  logic        next_read_half;
  logic        match;

  logic [15:0] balance_low;
  logic [15:0] balance_high;
  logic [15:0] balance;
  logic [15:0] limit;
  logic        is_pick;
  logic        is_add;
  logic        is_word;
  logic        nonzero;
  logic [15:0] addend;
  logic [15:0] sum;
  logic [17:0] headroom;
  logic        over;
  logic [15:0] updated;
  logic        changes;
  logic [15:0] after;
  logic [63:0] word;
  logic        saturated;

  // A ring write changes the whole word, which is not forwarded, so nothing
  // reads this macro in the cycle after one is issued.
  assign blocked = issue_valid && (issue_kind == KIND_WRITE);

  // issue choice
  always_comb begin
    next_valid = 1'b1;
    next_kind = KIND_ADD;
    next_addr = ret_addr;
    next_half = ret_half;
    next_amount = ret_count;
    hold_take = 1'b0;
    refund_take = 1'b0;
    mnt_take = 1'b0;
    ret_take = 1'b0;
    if (sweep_valid) begin
      next_kind = KIND_SWEEP;
      next_addr = sweep_addr;
    end else if (blocked) begin
      next_valid = 1'b0;
    end else if (hold_valid) begin
      next_addr = hold_addr;
      next_half = hold_half;
      next_amount = 6'd1;
      hold_take = 1'b1;
    end else if (refund_valid) begin
      next_addr = refund_addr;
      next_half = refund_half;
      next_amount = 6'd1;
      refund_take = 1'b1;
    end else if (mnt_valid && (mnt_urgent || !ret_valid)) begin
      next_kind = mnt_write ? KIND_WRITE : KIND_READ;
      next_addr = mnt_addr;
      mnt_take = 1'b1;
    end else if (ret_valid) begin
      ret_take = 1'b1;
    end else begin
      next_valid = 1'b0;
    end
  end

  // nothing is picked during a sweep, so the pick mask has no sweep term
  assign busy = blocked | hold_valid | refund_valid | mnt_valid | ret_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      issue_valid <= next_valid;
      hold_valid <= !sweep_valid && ((hold_valid && !hold_take) || (refund_valid && !refund_take));
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= next_kind;
    issue_addr <= next_addr;
    issue_half <= next_half;
    issue_amount <= next_amount;
    if (refund_valid && !refund_take) begin
      hold_addr <= refund_addr;
      hold_half <= refund_half;
    end
  end

  // read port, shared by the issue register and the pick
  assign read_addr = issue_valid ? issue_addr : pick_addr;
  assign next_read_half = issue_valid ? issue_half : pick_half;
  assign ren = issue_valid ? ((issue_kind == KIND_ADD) || (issue_kind == KIND_READ)) : pick_valid;
  assign raddr = read_addr;

  // forward when the next read hits the word being written
  assign match = op_valid && ((op_kind == KIND_PICK) || (op_kind == KIND_ADD)) && (op_addr == read_addr);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid || pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_kind <= issue_valid ? issue_kind : KIND_PICK;
    op_addr <= read_addr;
    op_half <= next_read_half;
    op_amount <= issue_amount;
    forward_low <= match && !op_half;
    forward_high <= match && op_half;
    use_forward <= match && (op_half == next_read_half);
    use_high <= !(match && (op_half == next_read_half)) && next_read_half;
    use_low <= !(match && (op_half == next_read_half)) && !next_read_half;
    forward_balance <= after;
  end

  // update
  assign is_pick = op_kind == KIND_PICK;
  assign is_add = op_kind == KIND_ADD;
  assign is_word = (op_kind == KIND_WRITE) || (op_kind == KIND_SWEEP);

  assign balance_low = forward_low ? forward_balance : rdata[E2E_BALANCE_LSB +: 16];
  assign balance_high = forward_high ? forward_balance : rdata[32 + E2E_BALANCE_LSB +: 16];
  // one level of select for the balance, from registered one-hot selects
  assign balance = ({16{use_forward}} & forward_balance)
                 | ({16{use_high}} & rdata[32 + E2E_BALANCE_LSB +: 16])
                 | ({16{use_low}} & rdata[E2E_BALANCE_LSB +: 16]);
  assign limit = op_half ? rdata[32 + E2E_LIMIT_LSB +: 16] : rdata[E2E_LIMIT_LSB +: 16];
  assign nonzero = |balance;

  assign addend = is_pick ? 16'hFFFF : {10'd0, op_amount};
  assign sum = balance + addend;

  // balance + amount - limit - 1 as one three-input sum, so the clip test
  // settles beside the sum rather than after it
  assign headroom = {2'b00, balance} + {12'd0, op_amount} + {2'b11, ~limit};
  assign over = is_add && !headroom[17];
  assign updated = over ? limit : sum;
  // The stage outcome of the same pick comes from the stage macro's pipeline
  // and meets only this and-gate, beside the adder.
  assign changes = is_pick ? (nonzero && (pick_stage_nonzero || pick_lend)) : is_add;
  assign after = changes ? updated : balance;

  // write port
  assign wen = op_valid && (changes || is_word);
  assign waddr = op_addr;
  assign word = (op_kind == KIND_SWEEP) ? sweep_word : mnt_data;
  assign wdata = is_word ? word : {16'd0, updated, 16'd0, updated};
  assign wmask = is_word ? {64{1'b1}} : (op_half ? {16'd0, 16'hFFFF, 32'd0} : {48'd0, 16'hFFFF});

  // pick and ring results
  assign pick_nonzero = nonzero;
  assign pick_taken = op_valid && is_pick && changes;
  // balance - 1 saturates at 2047 when the balance read is above 2048, which
  // is known from the read balance beside the adder
  assign saturated = (|balance[15:12]) || (balance[11] && (|balance[10:0]));
  assign pick_balance = saturated ? 11'h7FF : (sum[10:0] & {11{nonzero}});
  assign mnt_done = op_valid && ((op_kind == KIND_READ) || (op_kind == KIND_WRITE));
  assign mnt_word = {rdata[63:48], balance_high, rdata[31:16], balance_low};

  // waiting requests of this word
  assign wake_valid = op_valid && (is_add || (op_kind == KIND_WRITE));
  assign wake_addr = op_addr;

  // The top's reset synchronizer keeps its power-up state for the first two
  // edges, so the checks below wait until a reset has reached this block.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the pick mask keeps the pick off a claimed read
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(issue_valid && pick_valid));
    end
  end

  // a held refund is taken before the next one can arrive
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(hold_valid && !hold_take && refund_valid && !sweep_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      overflow <= 1'b0;
    end else begin
      overflow <= op_valid && over;
    end
  end

endmodule
