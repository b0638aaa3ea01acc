// The allocator reconciles the tiles' results, holds each grant in the FIFO
// of its tile and plane, and hands the FIFO heads round-robin to the four
// grant lanes. Two ledger pipelines, one per macro, record borrows, split
// repays and serve indirect access. A borrowed grant waits in its FIFO until
// its record has been issued, so its owes update leaves before the grant.
// While the registered mbist_mode is 1 the allocator takes no result, starts
// no grant and holds its grant FIFOs, queues and pipelines cleared.
module fcc_alloc
  import fcc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // modes and scan
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       test_mode,
  input  logic                       scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       mbist_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ALLOC_CHAINS-1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ALLOC_CHAINS-1:0]    scan_out,

  // results from the tiles and completions back, index by tile
  input  logic [TILES-1:0]           res_valid,
  input  logic [TILES*RES_W-1:0]     res_data,
  output logic [TILES-1:0]           cpl_valid,
  output logic [TILES*CPL_W-1:0]     cpl_data,
  output logic [TILES*PLANES-1:0]    slot_pop,

  // ledger traffic, index by tile
  output logic [TILES-1:0]           lend_ready,
  input  logic [TILES-1:0]           rpq_valid,
  input  logic [TILES*RPQ_W-1:0]     rpq_data,
  output logic [TILES-1:0]           rpq_ready,
  output logic [TILES-1:0]           rpy_valid,
  output logic [TILES*RPY_W-1:0]     rpy_data,
  output logic [TILES-1:0]           owes_valid,
  output logic [TILES*OWES_W-1:0]    owes_data,

  // grant lanes, lane k carries plane k
  output logic [LANES-1:0]           gnt_valid,
  output logic [LANES*GNT_W-1:0]     gnt_data,
  input  logic [LANES-1:0]           gnt_ready,

  // sweep and indirect access to the ledger
  input  logic                       sweep_start,
  output logic                       sweep_busy,
  input  logic                       mnt_valid,
  input  logic                       mnt_write,
  input  logic                       mnt_macro,
  input  logic [6:0]                 mnt_addr,
  input  logic [63:0]                mnt_wdata,
  output logic                       mnt_ack,
  output logic [63:0]                mnt_rdata,

  // MBIST
  input  logic [BIST_W-1:0]          bist_bus,
  output logic [1:0]                 bist_fail
);

  logic [BIST_W-1:0]    bist_q;
  logic [6:0]           sweep_addr_q;
  logic                 accept;
  logic                 flush;
  logic                 run;
  logic                 mbist_q;
  logic                 lend_ready_q;

  logic [PLANES-1:0]    head_ready [TILES];
  logic [PLANES*21-1:0] head_grant [TILES];
  logic [PLANES-1:0]    tile_pop [TILES];
  logic [TILES-1:0]     lane_ready [LANES];
  logic [TILES*21-1:0]  lane_grant [LANES];
  logic [TILES-1:0]     lane_pop [LANES];
  logic [TILES-1:0]     lane_slot_pop [LANES];

  logic [TILES-1:0]     record_valid;
  logic [5:0]           record_port [TILES];
  logic [1:0]           record_plane [TILES];
  logic [1:0]           record_lender [TILES];
  logic [TILES-1:0]     record_issue;
  logic [TILES-1:0]     incoming_valid;
  logic [5:0]           incoming_port [TILES];
  logic [1:0]           incoming_plane [TILES];
  logic [1:0]           incoming_lender [TILES];
  logic [TILES-1:0]     incoming_issue;
  logic [TILES-1:0]     repay_valid;
  logic [RPQ_W-1:0]     repay_data [TILES];
  logic [TILES-1:0]     repay_pop;

  logic                 mnt_q;
  logic                 mnt_write_q;
  logic                 mnt_macro_q;
  logic [6:0]           mnt_addr_q;
  logic                 mnt_refuse;
  logic [1:0]           mnt_take;
  logic [1:0]           mnt_done;
  logic [1:0]           mnt_read_done;
  logic [63:0]          mnt_word [2];

  logic                 ledger_ren [2];
  logic [6:0]           ledger_raddr [2];
  logic [63:0]          ledger_rdata [2];
  logic                 ledger_wen [2];
  logic [6:0]           ledger_waddr [2];
  logic [63:0]          ledger_wdata [2];

  assign scan_out = '0;

  // MBIST bus register
  always_ff @(posedge clk) begin
    bist_q <= bist_bus;
  end

  // sweep of both ledger macros, one word of each per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
    end else if (sweep_busy && (&sweep_addr_q)) begin
      sweep_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_addr_q <= 7'd0;
    end else if (sweep_busy) begin
      sweep_addr_q <= sweep_addr_q + 7'd1;
    end
  end

  // Results and repay requests are taken outside a sweep and MBIST. The
  // ledger issue and indirect access ignore sweep_start itself, which keeps
  // the pin off the macro address path. The clear drops a record or repay
  // issued in that cycle, and an indirect access issued then still completes.
  assign accept = !sweep_start && !sweep_busy && !mbist_q;
  assign flush = sweep_start || mbist_q;
  assign run = !sweep_busy && !mbist_q;

  // The mbist_mode pin drives this register alone, and the collars and the
  // rest of the allocator take the register. An operation issued in the last
  // cycle before it rises writes its word to the collar, which the sweep that
  // follows MBIST makes harmless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_q <= 1'b0;
    end else begin
      mbist_q <= mbist_mode;
    end
  end

  // Borrow records wait in the grant FIFO entries, whose room the tile's
  // grant-slot credits already guarantee, so lend_ready only shows that the
  // ledger is in service.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lend_ready_q <= 1'b0;
    end else begin
      lend_ready_q <= accept;
    end
  end

  assign lend_ready = {TILES{lend_ready_q}};

  // tile side: reconcile, grant FIFOs, repay queues
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    fcc_alloc_intake u_intake (
      .clk(clk),
      .rst_n(rst_n),
      .clear(flush),
      .accept(accept),
      .res_valid(res_valid[t]),
      .res_data(res_data[t*RES_W +: RES_W]),
      .cpl_valid(cpl_valid[t]),
      .cpl_data(cpl_data[t*CPL_W +: CPL_W]),
      .head_ready(head_ready[t]),
      .head_grant(head_grant[t]),
      .pop(tile_pop[t]),
      .record_valid(record_valid[t]),
      .record_port(record_port[t]),
      .record_plane(record_plane[t]),
      .record_lender(record_lender[t]),
      .record_issue(record_issue[t]),
      .incoming_valid(incoming_valid[t]),
      .incoming_port(incoming_port[t]),
      .incoming_plane(incoming_plane[t]),
      .incoming_lender(incoming_lender[t]),
      .incoming_issue(incoming_issue[t])
    );

    fcc_alloc_repay_queue u_repay (
      .clk(clk),
      .rst_n(rst_n),
      .clear(flush),
      .hold(sweep_busy || mbist_q),
      .rpq_valid(rpq_valid[t]),
      .rpq_data(rpq_data[t*RPQ_W +: RPQ_W]),
      .rpq_ready(rpq_ready[t]),
      .head_valid(repay_valid[t]),
      .head_data(repay_data[t]),
      .pop(repay_pop[t])
    );

    for (genvar k = 0; k < PLANES; k++) begin : gen_plane
      assign lane_ready[k][t] = head_ready[t][k];
      assign lane_grant[k][t*21 +: 21] = head_grant[t][k*21 +: 21];
      assign tile_pop[t][k] = lane_pop[k][t];
      assign slot_pop[t*PLANES+k] = lane_slot_pop[k][t];
    end
  end

  // grant lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    fcc_alloc_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .clear(sweep_start),
      .hold(mbist_q),
      .head_ready(lane_ready[k]),
      .head_grant(lane_grant[k]),
      .pop(lane_pop[k]),
      .slot_pop(lane_slot_pop[k]),
      .gnt_valid(gnt_valid[k]),
      .gnt_data(gnt_data[k*GNT_W +: GNT_W]),
      .gnt_ready(gnt_ready[k])
    );
  end

  // Indirect access, registered first to keep the pins off the macro address
  // path, and refused while the macros are swept or under test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_q <= 1'b0;
    end else begin
      mnt_q <= mnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    mnt_write_q <= mnt_write;
    mnt_macro_q <= mnt_macro;
    mnt_addr_q <= mnt_addr;
  end

  assign mnt_refuse = mnt_q && !run;
  assign mnt_take[0] = mnt_q && run && !mnt_macro_q;
  assign mnt_take[1] = mnt_q && run && mnt_macro_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_ack <= 1'b0;
    end else begin
      mnt_ack <= mnt_refuse | (|mnt_done);
    end
  end

  // One register carries the write data in and the read word out, since the
  // top sends no new access before the acknowledge.
  always_ff @(posedge clk) begin
    if (mnt_valid) begin
      mnt_rdata <= mnt_wdata;
    end else if (mnt_read_done[0]) begin
      mnt_rdata <= mnt_word[0];
    end else if (mnt_read_done[1]) begin
      mnt_rdata <= mnt_word[1];
    end
  end

  // ledger pipelines and macros, ledger 0 for tiles 0 and 1, ledger 1 for 2 and 3
  for (genvar m = 0; m < 2; m++) begin : gen_ledger
    fcc_ledger_pipe u_pipe (
      .clk(clk),
      .rst_n(rst_n),
      .clear(flush),
      .run(run),
      .sweep_busy(sweep_busy),
      .sweep_addr(sweep_addr_q),
      .record_valid(record_valid[2*m +: 2]),
      .record_port({record_port[2*m+1], record_port[2*m]}),
      .record_plane({record_plane[2*m+1], record_plane[2*m]}),
      .record_lender({record_lender[2*m+1], record_lender[2*m]}),
      .record_issue(record_issue[2*m +: 2]),
      .incoming_valid(incoming_valid[2*m +: 2]),
      .incoming_port({incoming_port[2*m+1], incoming_port[2*m]}),
      .incoming_plane({incoming_plane[2*m+1], incoming_plane[2*m]}),
      .incoming_lender({incoming_lender[2*m+1], incoming_lender[2*m]}),
      .incoming_issue(incoming_issue[2*m +: 2]),
      .repay_valid(repay_valid[2*m +: 2]),
      .repay_data({repay_data[2*m+1], repay_data[2*m]}),
      .repay_pop(repay_pop[2*m +: 2]),
      .mnt_take(mnt_take[m]),
      .mnt_write(mnt_write_q),
      .mnt_addr(mnt_addr_q),
      .mnt_data(mnt_rdata),
      .mnt_done(mnt_done[m]),
      .mnt_read_done(mnt_read_done[m]),
      .mnt_word(mnt_word[m]),
      .ren(ledger_ren[m]),
      .raddr(ledger_raddr[m]),
      .rdata(ledger_rdata[m]),
      .wen(ledger_wen[m]),
      .waddr(ledger_waddr[m]),
      .wdata(ledger_wdata[m]),
      .owes_valid(owes_valid[2*m +: 2]),
      .owes_data(owes_data[2*m*OWES_W +: OWES_W]),
      .rpy_valid(rpy_valid[2*m +: 2]),
      .rpy_data(rpy_data[2*m*RPY_W +: RPY_W])
    );

    // both tiles of a pipeline read the same message registers
    assign owes_data[(2*m+1)*OWES_W +: OWES_W] = owes_data[2*m*OWES_W +: OWES_W];
    assign rpy_data[(2*m+1)*RPY_W +: RPY_W] = rpy_data[2*m*RPY_W +: RPY_W];
  end

  fcc_sram_128x64 u_ledger0 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(ledger_ren[0]),
    .raddr(ledger_raddr[0]),
    .rdata(ledger_rdata[0]),
    .wen(ledger_wen[0]),
    .waddr(ledger_waddr[0]),
    .wdata(ledger_wdata[0]),
    .wmask({64{1'b1}}),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[0])
  );

  fcc_sram_128x64 u_ledger1 (
    .clk(clk),
    .rst_n(rst_n),
    .ren(ledger_ren[1]),
    .raddr(ledger_raddr[1]),
    .rdata(ledger_rdata[1]),
    .wen(ledger_wen[1]),
    .waddr(ledger_waddr[1]),
    .wdata(ledger_wdata[1]),
    .wmask({64{1'b1}}),
    .mbist_mode(mbist_q),
    .bist_q(bist_q),
    .bist_fail(bist_fail[1])
  );

endmodule
