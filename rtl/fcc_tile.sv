// Pool tile of 64 ports. It keeps a pending slot for each of its 512 (port,
// class) pairs, picks one a cycle round-robin, and runs six one-cycle
// read-modify-write pipelines, one per macro. A pick takes its two credits
// only when both pools hold one, and a request without credit waits in its
// slot until a pool write wakes it. Only the E2E credit of a failed loan is
// taken ahead, and its request is tried again only after the allocator's
// completion that refunds that credit.
module fcc_tile
  import fcc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // modes and scan
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      mbist_mode,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out,

  // requests from the top, one word per lane
  input  logic [LANES-1:0]          in_valid,
  input  logic [LANES*IN_W-1:0]     in_data,
  output logic [LANES-1:0]          in_ready,

  // returns from the top, one word per plane
  input  logic [PLANES-1:0]         ret_valid,
  input  logic [PLANES*TRET_W-1:0]  ret_data,

  // results to the allocator and completions back
  output logic                      res_valid,
  output logic [RES_W-1:0]          res_data,
  input  logic                      cpl_valid,
  input  logic [CPL_W-1:0]          cpl_data,
  input  logic [PLANES-1:0]         slot_pop,

  // ledger traffic
  input  logic                      lend_ready,
  output logic                      rpq_valid,
  output logic [RPQ_W-1:0]          rpq_data,
  input  logic                      rpq_ready,
  input  logic                      rpy_valid,
  input  logic [RPY_W-1:0]          rpy_data,
  input  logic                      owes_valid,
  input  logic [OWES_W-1:0]         owes_data,

  // configuration, sweep and indirect access
  input  logic [CFG_W-1:0]          cfg,
  input  logic                      sweep_start,
  output logic                      sweep_busy,
  output logic                      ready,
  input  logic                      mnt_valid,
  input  logic                      mnt_write,
  input  logic [2:0]                mnt_macro,
  input  logic [6:0]                mnt_addr,
  input  logic [63:0]               mnt_wdata,
  output logic                      mnt_ack,
  output logic [63:0]               mnt_rdata,

  // event pulses for the top's counters
  output logic [PLANES-1:0]         evt_ret_drop,
  output logic [5:0]                evt_overflow,

  // MBIST
  input  logic [BIST_W-1:0]         bist_bus,
  output logic [5:0]                bist_fail
);

  // repay requests in flight, and repay results held
  localparam int REPAY_DEPTH = 6;

  logic               run;
  logic               run_next;
  logic               open;
  logic               mbist_q;
  logic               clear;
  logic               flush;
  logic               accept;
  logic               sweep_valid;
  logic [6:0]         sweep_addr;
  logic [63:0]        e2e_sweep_word;
  logic [63:0]        stage_sweep_word;
  logic [BIST_W-1:0]  bist_q;

  // intake and pending table
  logic               enter;
  logic [8:0]         enter_slot;
  logic [1:0]         enter_plane;
  logic [511:0]       occupied;
  logic               pick_enable;
  logic               pick_valid;
  logic [8:0]         pick_slot;
  logic [1:0]         pick_plane;
  logic [1:0]         e2e_busy;
  logic [PLANES-1:0]  stage_busy;
  logic               stop_picks;

  // loans and results
  logic               cancel_pick;
  logic               lendable;
  logic [PLANES-1:0]  lend_valid;
  logic               lend_go;
  logic [1:0]         lender;
  logic [PLANES-1:0]  avoid;
  logic               borrow_go;
  logic [1:0]         e2e_nonzero;
  logic [1:0]         e2e_taken;
  logic [21:0]        e2e_balance;
  logic [PLANES-1:0]  stage_nonzero;
  logic [PLANES-1:0]  stage_taken;
  logic [PLANES-1:0]  lend_ok;
  logic               pick_e2e_nonzero;
  logic               pick_stage_nonzero;
  logic               pick_lend;
  logic               mark_valid;
  logic [8:0]         mark_slot;
  logic [1:0]         mark_plane;
  logic               mark_retry;
  logic               mark_loan;
  logic               refund_valid;
  logic [1:0]         e2e_wake_valid;
  logic [13:0]        e2e_wake_addr;
  logic [PLANES-1:0]  stage_wake_valid;
  logic [PLANES-1:0]  hold_valid;
  logic [PLANES-1:0]  update_valid;
  logic [PLANES*6-1:0]  update_addr;
  logic [PLANES*16-1:0] update_balance;
  logic [PLANES*16-1:0] update_loaned;
  logic [PLANES*16-1:0] update_floor;

  // allocator messages
  logic               done_valid;
  logic [8:0]         done_slot;
  logic [1:0]         done_plane;
  logic [1:0]         e2e_refund_valid;
  logic [6:0]         e2e_refund_addr;
  logic               e2e_refund_half;
  logic [PLANES-1:0]  repay_valid;
  logic [5:0]         repay_addr;
  logic [PLANES*6-1:0] repay_amount;
  logic [PLANES*5-1:0] repay_loaned;
  logic [PLANES-1:0]  repay_take;
  logic               repay_retire;

  // returns
  logic [1:0]         ret_e2e_valid;
  logic [13:0]        ret_e2e_addr;
  logic [1:0]         ret_e2e_half;
  logic [11:0]        ret_e2e_count;
  logic [1:0]         ret_e2e_take;
  logic [PLANES-1:0]  ret_stage_valid;
  logic [PLANES*6-1:0] ret_stage_addr;
  logic [PLANES*6-1:0] ret_stage_count;
  logic [PLANES-1:0]  ret_stage_take;
  logic [PLANES-1:0]  ret_stage_want;

  // indirect access
  logic [5:0]         mnt_request;
  logic               mnt_urgent;
  logic               mnt_is_write;
  logic [6:0]         mnt_at;
  logic [63:0]        mnt_data;
  logic [5:0]         mnt_busy;
  logic [5:0]         mnt_take;
  logic [5:0]         mnt_done;
  logic [383:0]       mnt_word;

  // macro pins
  logic [5:0]         macro_ren;
  logic [5:0]         macro_wen;
  logic [6:0]         e2e_raddr [2];
  logic [6:0]         e2e_waddr [2];
  logic [5:0]         stage_raddr [PLANES];
  logic [5:0]         stage_waddr [PLANES];
  logic [63:0]        macro_rdata [6];
  logic [63:0]        macro_wdata [6];
  logic [63:0]        macro_wmask [6];

  assign scan_out = '0;

  // The mbist_mode pin drives this register alone. The collars, ready and the
  // rest of the tile take the register, and while it is 1 the tile's dynamic
  // state is held cleared as a sweep clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_q <= 1'b0;
    end else begin
      mbist_q <= mbist_mode;
    end
  end

  // sweep and ready
  fcc_tile_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_q),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .clear(clear),
    .sweep_valid(sweep_valid),
    .sweep_addr(sweep_addr),
    .ready(ready),
    .ready_next(run_next),
    .open(open)
  );

  assign run = ready;
  assign flush = clear || mbist_q;
  assign accept = !sweep_busy && !sweep_start && !mbist_q;
  assign e2e_sweep_word = {cfg[31:16], cfg[15:0], cfg[31:16], cfg[15:0]};
  assign stage_sweep_word = {cfg[63:48], cfg[79:64], 16'd0, cfg[47:32]};

  // intake
  fcc_tile_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .run(run),
    .run_next(run_next),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .slot_valid(occupied),
    .refund(refund_valid),
    .refund_slot(done_slot),
    .refund_plane(done_plane),
    .enter(enter),
    .enter_slot(enter_slot),
    .enter_plane(enter_plane)
  );

  // pending table and pick
  assign pick_enable = run && !stop_picks;

  fcc_tile_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .enter(enter),
    .enter_slot(enter_slot),
    .enter_plane(enter_plane),
    .occupied(occupied),
    .done_valid(done_valid),
    .refund_valid(refund_valid),
    .done_slot(done_slot),
    .mark_valid(mark_valid),
    .mark_slot(mark_slot),
    .mark_plane(mark_plane),
    .mark_retry(mark_retry),
    .mark_loan(mark_loan),
    .slot_pop(slot_pop),
    .e2e_wake_valid(e2e_wake_valid),
    .e2e_wake_addr(e2e_wake_addr),
    .stage_wake_valid(stage_wake_valid),
    .stage_wake_port(update_addr),
    .pick_enable(pick_enable),
    .cancel(cancel_pick),
    .e2e_busy(e2e_busy),
    .stage_busy(stage_busy),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .pick_plane(pick_plane)
  );

  // loans
  assign avoid = hold_valid | mnt_busy[5:2];

  fcc_tile_lend u_lend (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .update_valid(update_valid),
    .update_addr(update_addr),
    .update_balance(update_balance),
    .update_loaned(update_loaned),
    .update_floor(update_floor),
    .pick_valid(pick_valid),
    .pick_port(pick_slot[8:3]),
    .pick_plane(pick_plane),
    .lend_ready(lend_ready),
    .avoid(avoid),
    .cancel_pick(cancel_pick),
    .lendable(lendable),
    .lend_valid(lend_valid),
    .lend_go(lend_go),
    .lender(lender)
  );

  // results
  fcc_tile_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .kill(sweep_busy || sweep_start || mbist_q),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .pick_plane(pick_plane),
    .lend_go(lend_go),
    .lender(lender),
    .lendable(lendable),
    .e2e_nonzero(e2e_nonzero),
    .e2e_taken(e2e_taken),
    .e2e_balance(e2e_balance),
    .stage_nonzero(stage_nonzero),
    .stage_taken(stage_taken),
    .lend_ok(lend_ok),
    .pick_e2e_nonzero(pick_e2e_nonzero),
    .pick_stage_nonzero(pick_stage_nonzero),
    .pick_lend(pick_lend),
    .stage_wake_valid(stage_wake_valid),
    .stage_wake_port(update_addr),
    .borrow_go(borrow_go),
    .res_valid(res_valid),
    .res_data(res_data),
    .mark_valid(mark_valid),
    .mark_slot(mark_slot),
    .mark_plane(mark_plane),
    .mark_retry(mark_retry),
    .mark_loan(mark_loan)
  );

  // allocator messages
  assign refund_valid = |e2e_refund_valid;

  fcc_tile_msgs #(
    .DEPTH(REPAY_DEPTH)
  ) u_msgs (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .accept(accept),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .rpy_valid(rpy_valid),
    .rpy_data(rpy_data),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_plane(done_plane),
    .e2e_refund_valid(e2e_refund_valid),
    .e2e_refund_addr(e2e_refund_addr),
    .e2e_refund_half(e2e_refund_half),
    .repay_valid(repay_valid),
    .repay_addr(repay_addr),
    .repay_amount(repay_amount),
    .repay_loaned(repay_loaned),
    .repay_take(repay_take),
    .repay_retire(repay_retire)
  );

  // returns
  fcc_tile_returns #(
    .OUTSTANDING(REPAY_DEPTH)
  ) u_returns (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .run(open),
    .accept(accept),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .evt_ret_drop(evt_ret_drop),
    .stop_picks(stop_picks),
    .owes_valid(owes_valid),
    .owes_data(owes_data),
    .e2e_valid(ret_e2e_valid),
    .e2e_addr(ret_e2e_addr),
    .e2e_half(ret_e2e_half),
    .e2e_count(ret_e2e_count),
    .e2e_take(ret_e2e_take),
    .stage_valid(ret_stage_valid),
    .stage_addr(ret_stage_addr),
    .stage_count(ret_stage_count),
    .stage_take(ret_stage_take),
    .stage_want(ret_stage_want),
    .rpq_valid(rpq_valid),
    .rpq_data(rpq_data),
    .rpq_ready(rpq_ready),
    .rpy_retire(repay_retire)
  );

  // indirect access
  fcc_tile_mnt u_mnt (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .refuse(mbist_q),
    .mnt_valid(mnt_valid),
    .mnt_write(mnt_write),
    .mnt_macro(mnt_macro),
    .mnt_addr(mnt_addr),
    .mnt_wdata(mnt_wdata),
    .mnt_ack(mnt_ack),
    .mnt_rdata(mnt_rdata),
    .request(mnt_request),
    .urgent(mnt_urgent),
    .write(mnt_is_write),
    .addr(mnt_at),
    .data(mnt_data),
    .busy(mnt_busy),
    .take(mnt_take),
    .done(mnt_done),
    .word(mnt_word)
  );

  // E2E pipelines, macro c holds class[2] = c
  for (genvar c = 0; c < 2; c++) begin : gen_e2e
    fcc_pool_e2e u_pool (
      .clk(clk),
      .rst_n(rst_n),
      .clear(flush),
      .sweep_valid(sweep_valid),
      .sweep_addr(sweep_addr),
      .sweep_word(e2e_sweep_word),
      .refund_valid(e2e_refund_valid[c]),
      .refund_addr(e2e_refund_addr),
      .refund_half(e2e_refund_half),
      .ret_valid(ret_e2e_valid[c]),
      .ret_addr(ret_e2e_addr[7*c +: 7]),
      .ret_half(ret_e2e_half[c]),
      .ret_count(ret_e2e_count[6*c +: 6]),
      .ret_take(ret_e2e_take[c]),
      .mnt_valid(mnt_request[c]),
      .mnt_urgent(mnt_urgent),
      .mnt_write(mnt_is_write),
      .mnt_addr(mnt_at),
      .mnt_data(mnt_data),
      .mnt_take(mnt_take[c]),
      .mnt_done(mnt_done[c]),
      .mnt_word(mnt_word[64*c +: 64]),
      .pick_valid(pick_valid && (pick_slot[2] == c[0])),
      .pick_addr({pick_slot[8:3], pick_slot[1]}),
      .pick_half(pick_slot[0]),
      .pick_stage_nonzero(pick_stage_nonzero),
      .pick_lend(pick_lend),
      .busy(e2e_busy[c]),
      .pick_nonzero(e2e_nonzero[c]),
      .pick_taken(e2e_taken[c]),
      .pick_balance(e2e_balance[11*c +: 11]),
      .overflow(evt_overflow[c]),
      .wake_valid(e2e_wake_valid[c]),
      .wake_addr(e2e_wake_addr[7*c +: 7]),
      .ren(macro_ren[c]),
      .raddr(e2e_raddr[c]),
      .rdata(macro_rdata[c]),
      .wen(macro_wen[c]),
      .waddr(e2e_waddr[c]),
      .wdata(macro_wdata[c]),
      .wmask(macro_wmask[c])
    );
  end

  // stage pipelines, macro m holds plane m
  for (genvar m = 0; m < PLANES; m++) begin : gen_stage
    fcc_pool_stage u_pool (
      .clk(clk),
      .rst_n(rst_n),
      .clear(flush),
      .sweep_valid(sweep_valid && !sweep_addr[6]),
      .sweep_addr(sweep_addr[5:0]),
      .sweep_word(stage_sweep_word),
      .lend_valid(lend_valid[m]),
      .lend_addr(pick_slot[8:3]),
      .borrow_go(borrow_go),
      .lend_ok(lend_ok[m]),
      .hold_valid(hold_valid[m]),
      .repay_valid(repay_valid[m]),
      .repay_addr(repay_addr),
      .repay_amount(repay_amount[6*m +: 6]),
      .repay_loaned(repay_loaned[5*m +: 5]),
      .repay_take(repay_take[m]),
      .ret_valid(ret_stage_valid[m]),
      .ret_want(ret_stage_want[m]),
      .ret_addr(ret_stage_addr[6*m +: 6]),
      .ret_count(ret_stage_count[6*m +: 6]),
      .ret_take(ret_stage_take[m]),
      .mnt_valid(mnt_request[2+m]),
      .mnt_urgent(mnt_urgent),
      .mnt_write(mnt_is_write),
      .mnt_addr(mnt_at[5:0]),
      .mnt_data(mnt_data),
      .mnt_take(mnt_take[2+m]),
      .mnt_done(mnt_done[2+m]),
      .mnt_word(mnt_word[64*(2+m) +: 64]),
      .pick_valid(pick_valid && (pick_plane == 2'(m))),
      .pick_addr(pick_slot[8:3]),
      .pick_e2e_nonzero(pick_e2e_nonzero),
      .busy(stage_busy[m]),
      .pick_nonzero(stage_nonzero[m]),
      .pick_taken(stage_taken[m]),
      .overflow(evt_overflow[2+m]),
      .update_valid(update_valid[m]),
      .update_addr(update_addr[6*m +: 6]),
      .update_balance(update_balance[16*m +: 16]),
      .update_loaned(update_loaned[16*m +: 16]),
      .update_floor(update_floor[16*m +: 16]),
      .update_wake(stage_wake_valid[m]),
      .ren(macro_ren[2+m]),
      .raddr(stage_raddr[m]),
      .rdata(macro_rdata[2+m]),
      .wen(macro_wen[2+m]),
      .waddr(stage_waddr[m]),
      .wdata(macro_wdata[2+m]),
      .wmask(macro_wmask[2+m])
    );
  end

  // MBIST broadcast, registered once for all six collars. The controller
  // sends its first word on the edge that raises mbist_q, and the word
  // reaches bist_q one edge later, after every collar has changed its select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_q <= '0;
    end else begin
      bist_q <= bist_bus;
    end
  end

  // macros
  fcc_sram_128x64 u_e2e0 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(macro_ren[0]),
    .raddr(e2e_raddr[0]),
    .rdata(macro_rdata[0]),
    .wen(macro_wen[0]),
    .waddr(e2e_waddr[0]),
    .wdata(macro_wdata[0]),
    .wmask(macro_wmask[0]),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[0])
  );

  fcc_sram_128x64 u_e2e1 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(macro_ren[1]),
    .raddr(e2e_raddr[1]),
    .rdata(macro_rdata[1]),
    .wen(macro_wen[1]),
    .waddr(e2e_waddr[1]),
    .wdata(macro_wdata[1]),
    .wmask(macro_wmask[1]),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[1])
  );

  fcc_sram_64x64 u_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(macro_ren[2]),
    .raddr(stage_raddr[0]),
    .rdata(macro_rdata[2]),
    .wen(macro_wen[2]),
    .waddr(stage_waddr[0]),
    .wdata(macro_wdata[2]),
    .wmask(macro_wmask[2]),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[2])
  );

  fcc_sram_64x64 u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(macro_ren[3]),
    .raddr(stage_raddr[1]),
    .rdata(macro_rdata[3]),
    .wen(macro_wen[3]),
    .waddr(stage_waddr[1]),
    .wdata(macro_wdata[3]),
    .wmask(macro_wmask[3]),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[3])
  );

  fcc_sram_64x64 u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(macro_ren[4]),
    .raddr(stage_raddr[2]),
    .rdata(macro_rdata[4]),
    .wen(macro_wen[4]),
    .waddr(stage_waddr[2]),
    .wdata(macro_wdata[4]),
    .wmask(macro_wmask[4]),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[4])
  );

  fcc_sram_64x64 u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(macro_ren[5]),
    .raddr(stage_raddr[3]),
    .rdata(macro_rdata[5]),
    .wen(macro_wen[5]),
    .waddr(stage_waddr[3]),
    .wdata(macro_wdata[5]),
    .wmask(macro_wmask[5]),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[5])
  );

endmodule
