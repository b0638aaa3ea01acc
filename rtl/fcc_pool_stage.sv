// Read-modify-write pipeline of one stage macro, one word per port. Like the
// E2E pipeline it reads at edge n, writes at edge n+1 and forwards the balance
// and loaned count just written. A lend claimed for a borrower goes ahead of
// everything, so its read always follows the borrower's empty read by one
// cycle, and the work it displaces waits in a hold register. Then come a ring
// access that has waited, repay updates, returns, a ring access, and last the
// pick. A pick takes its credit only when the pick's E2E entry has credit too.
// Every write is passed on to the loan control one cycle later.
module fcc_pool_stage
  import fcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // sweep
  input  logic        sweep_valid,
  input  logic [5:0]  sweep_addr,
  input  logic [63:0] sweep_word,

  // lend for a borrower of another plane
  input  logic        lend_valid,
  input  logic [5:0]  lend_addr,
  input  logic        borrow_go,
  output logic        lend_ok,

  output logic        hold_valid,

  // repay update
  input  logic        repay_valid,
  input  logic [5:0]  repay_addr,
  input  logic [5:0]  repay_amount,
  input  logic [4:0]  repay_loaned,
  output logic        repay_take,

  // return
  input  logic        ret_valid,
  input  logic        ret_want,
  input  logic [5:0]  ret_addr,
  input  logic [5:0]  ret_count,
  output logic        ret_take,

  // indirect access
  input  logic        mnt_valid,
  input  logic        mnt_urgent,
  input  logic        mnt_write,
  input  logic [5:0]  mnt_addr,
  input  logic [63:0] mnt_data,
  output logic        mnt_take,
  output logic        mnt_done,
  output logic [63:0] mnt_word,

  // pick
  input  logic        pick_valid,
  input  logic [5:0]  pick_addr,
  input  logic        pick_e2e_nonzero,
  output logic        busy,
  output logic        pick_nonzero,
  output logic        pick_taken,
  output logic        overflow,

  // writes to the loan control
  output logic        update_valid,
  output logic [5:0]  update_addr,
  output logic [15:0] update_balance,
  output logic [15:0] update_loaned,
  output logic [15:0] update_floor,
  output logic        update_wake,

  // macro
  output logic        ren,
  output logic [5:0]  raddr,
  input  logic [63:0] rdata,
  output logic        wen,
  output logic [5:0]  waddr,
  output logic [63:0] wdata,
  output logic [63:0] wmask
);

  localparam logic [2:0] KIND_PICK = 3'd0;
  localparam logic [2:0] KIND_ADD = 3'd1;
  localparam logic [2:0] KIND_READ = 3'd2;
  localparam logic [2:0] KIND_WRITE = 3'd3;
  localparam logic [2:0] KIND_SWEEP = 3'd4;
  localparam logic [2:0] KIND_LEND = 3'd5;

  // issue register, read at the next edge
  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic [5:0]  issue_addr;
  logic [5:0]  issue_amount;
  logic [4:0]  issue_loaned;

  // work displaced by a lend
  logic [2:0]  hold_kind;
  logic [5:0]  hold_addr;
  logic [5:0]  hold_amount;
  logic [4:0]  hold_loaned;

  // update stage, between the read and the write
  logic        op_valid;
  logic [2:0]  op_kind;
  logic [5:0]  op_addr;
  logic [5:0]  op_amount;
  logic [4:0]  op_loaned;
  logic [5:0]  op_delta;
  logic        forward;

  logic        chosen_valid;
  logic [2:0]  chosen_kind;
  logic [5:0]  chosen_addr;
  logic [5:0]  chosen_amount;
  logic [4:0]  chosen_loaned;
  logic        blocked;
  logic        hold_take;
  logic [5:0]  read_addr;
  logic        match;

  logic [15:0] balance;
  logic [15:0] loaned;
  logic [15:0] floor;
  logic [15:0] limit;
  logic        is_pick;
  logic        is_lend;
  logic        is_add;
  logic        is_word;
  logic        nonzero;
  logic        can_lend;
  logic [15:0] addend;
  logic [15:0] sum;
  logic [17:0] headroom;
  logic        over;
  logic [15:0] updated;
  logic [15:0] loaned_delta;
  logic [15:0] loaned_next;
  logic        changes;
  logic [63:0] word;

  // A ring write changes the whole word, which is not forwarded, so nothing
  // reads this macro in the cycle after one is issued.
  assign blocked = issue_valid && (issue_kind == KIND_WRITE);

  // Issue choice. The lend claim comes late, so the other work is chosen
  // without it, and a choice that the lend displaces moves to the hold
  // register and goes first in the next cycle.
  always_comb begin
    chosen_valid = 1'b1;
    chosen_kind = KIND_ADD;
    chosen_addr = ret_addr;
    chosen_amount = ret_count;
    chosen_loaned = '0;
    hold_take = 1'b0;
    repay_take = 1'b0;
    mnt_take = 1'b0;
    ret_take = 1'b0;
    if (sweep_valid) begin
      chosen_kind = KIND_SWEEP;
      chosen_addr = sweep_addr;
    end else if (blocked) begin
      chosen_valid = 1'b0;
    end else if (hold_valid) begin
      chosen_kind = hold_kind;
      chosen_addr = hold_addr;
      chosen_amount = hold_amount;
      chosen_loaned = hold_loaned;
      hold_take = 1'b1;
    end else if (mnt_valid && (mnt_urgent || (!repay_valid && !ret_valid))) begin
      chosen_kind = mnt_write ? KIND_WRITE : KIND_READ;
      chosen_addr = mnt_addr;
      mnt_take = 1'b1;
    end else if (repay_valid) begin
      chosen_addr = repay_addr;
      chosen_amount = repay_amount;
      chosen_loaned = repay_loaned;
      repay_take = 1'b1;
    end else if (ret_valid) begin
      ret_take = 1'b1;
    end else begin
      chosen_valid = 1'b0;
    end
  end

  // The pick mask needs no lend term, since a lend claim cancels the pick
  // beside it, and no sweep term, since nothing is picked during a sweep.
  assign busy = blocked | hold_valid | repay_valid | mnt_valid | ret_want;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      issue_valid <= chosen_valid || lend_valid;
      if (sweep_valid) begin
        hold_valid <= 1'b0;
      end else if (lend_valid) begin
        hold_valid <= chosen_valid;
      end else begin
        hold_valid <= hold_valid && !hold_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= lend_valid ? KIND_LEND : chosen_kind;
    issue_addr <= lend_valid ? lend_addr : chosen_addr;
    issue_amount <= chosen_amount;
    issue_loaned <= chosen_loaned;
    if (lend_valid) begin
      hold_kind <= chosen_kind;
      hold_addr <= chosen_addr;
      hold_amount <= chosen_amount;
      hold_loaned <= chosen_loaned;
    end
  end

  // read port, shared by the issue register and the pick
  assign read_addr = issue_valid ? issue_addr : pick_addr;
  assign ren = issue_valid ? ((issue_kind == KIND_ADD) || (issue_kind == KIND_READ) || (issue_kind == KIND_LEND)) : pick_valid;
  assign raddr = read_addr;

  // forward when the next read hits the word being written
  assign match = op_valid && !is_word && (op_kind != KIND_READ) && (op_addr == read_addr);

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
    op_amount <= issue_amount;
    op_loaned <= issue_loaned;
    op_delta <= (issue_valid && (issue_kind == KIND_LEND)) ? 6'd1 : (6'd0 - {1'b0, issue_loaned});
    forward <= match;
  end

  // update
  assign is_pick = op_kind == KIND_PICK;
  assign is_lend = op_kind == KIND_LEND;
  assign is_add = op_kind == KIND_ADD;
  assign is_word = (op_kind == KIND_WRITE) || (op_kind == KIND_SWEEP);

  assign balance = forward ? update_balance : rdata[STAGE_BALANCE_LSB +: 16];
  assign loaned = forward ? update_loaned : rdata[STAGE_LOANED_LSB +: 16];
  assign floor = rdata[STAGE_FLOOR_LSB +: 16];
  assign limit = rdata[STAGE_LIMIT_LSB +: 16];
  assign nonzero = |balance;
  assign can_lend = (balance > floor) && (loaned < 16'(LOAN_MAX));

  assign addend = (is_pick || is_lend) ? 16'hFFFF : {10'd0, op_amount};
  assign sum = balance + addend;

  // balance + amount - limit - 1 as one three-input sum, so the clip test
  // settles beside the sum rather than after it
  assign headroom = {2'b00, balance} + {12'd0, op_amount} + {2'b11, ~limit};
  assign over = is_add && !headroom[17];
  assign updated = over ? limit : sum;

  // the loaned change (+1 for a lend, minus the repaid amount) comes
  // ready-signed from the issue register
  assign loaned_delta = {{10{op_delta[5]}}, op_delta};
  assign loaned_next = loaned + loaned_delta;

  always_comb begin
    // The E2E outcome of the same pick comes from the E2E macro's pipeline and
    // meets only this and-gate, beside the adder.
    if (is_pick) begin
      changes = nonzero && pick_e2e_nonzero;
    end else if (is_lend) begin
      changes = borrow_go && can_lend;
    end else begin
      changes = is_add;
    end
  end

  // write port
  assign word = (op_kind == KIND_SWEEP) ? sweep_word : mnt_data;
  assign wen = op_valid && (changes || is_word);
  assign waddr = op_addr;
  assign wdata = is_word ? word : {32'd0, loaned_next, updated};
  assign wmask = is_word ? {64{1'b1}} : ((is_lend || (op_loaned != 5'd0)) ? {32'd0, 32'hFFFF_FFFF} : {48'd0, 16'hFFFF});

  // pick, lend and ring results
  assign pick_nonzero = nonzero;
  assign pick_taken = op_valid && is_pick && changes;
  assign lend_ok = op_valid && is_lend && changes;
  assign mnt_done = op_valid && ((op_kind == KIND_READ) || (op_kind == KIND_WRITE));
  assign mnt_word = {limit, floor, loaned, balance};

  // The written fields feed both the forward path and the loan control.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      update_valid <= 1'b0;
      update_wake <= 1'b0;
      overflow <= 1'b0;
    end else begin
      update_valid <= op_valid && (op_kind != KIND_READ);
      update_wake <= op_valid && (is_add || (op_kind == KIND_WRITE));
      overflow <= op_valid && over;
    end
  end

  always_ff @(posedge clk) begin
    update_addr <= op_addr;
    if (is_word) begin
      update_balance <= word[STAGE_BALANCE_LSB +: 16];
      update_loaned <= word[STAGE_LOANED_LSB +: 16];
      update_floor <= word[STAGE_FLOOR_LSB +: 16];
    end else begin
      update_balance <= changes ? updated : balance;
      update_loaned <= changes ? loaned_next : loaned;
      update_floor <= floor;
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

  // the pick mask keeps the pick off a claimed read
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(issue_valid && pick_valid));
    end
  end

  // lends avoid macros with held work or a ring access in progress
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(lend_valid && (blocked || sweep_valid || hold_valid)));
    end
  end

endmodule
