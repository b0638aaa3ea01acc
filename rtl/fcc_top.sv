// Burgosa-FCC top level: lanes, ring master, register file, MBIST controller
// and pass-through stations around four pool tiles and the allocator.
module fcc_top
  import fcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // request lanes
  input  logic [LANES-1:0]         req_valid,
  output logic [LANES-1:0]         req_ready,
  input  logic [LANES*REQ_W-1:0]   req_data,

  // grant lanes
  output logic [LANES-1:0]         gnt_valid,
  input  logic [LANES-1:0]         gnt_ready,
  output logic [LANES*GNT_W-1:0]   gnt_data,

  // credit return lanes
  input  logic [PLANES-1:0]        ret_valid,
  input  logic [PLANES*RET_W-1:0]  ret_data,

  // pass-through cell bus
  input  logic [PT_W-1:0]          pt_in,
  output logic [PT_W-1:0]          pt_out,

  // configuration ring
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [RING_W-1:0]        ring_in,
  output logic [RING_W-1:0]        ring_out,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     mbist_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int ALLOC_CHAIN = TILES * TILE_CHAINS;
  localparam int TOP_CHAIN = ALLOC_CHAIN + ALLOC_CHAINS;

  // resets, each in both clocks
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_in_ring_n;
  logic ring_reset_in_core_n;

  // request and return lanes
  logic [TILES-1:0]         lane_valid [LANES];
  logic [TILES-1:0]         lane_ready [LANES];
  logic [LANES*IN_W-1:0]    lane_data;
  logic [LANES-1:0]         tile_in_valid [TILES];
  logic [LANES-1:0]         tile_in_ready [TILES];
  logic [LANES-1:0]         req_parity_error;
  logic                     lanes_open;
  logic [TILES-1:0]         return_valid [PLANES];
  logic [PLANES*TRET_W-1:0] return_data;
  logic [PLANES-1:0]        tile_ret_valid [TILES];
  logic [PLANES-1:0]        ret_parity_error;

  // tiles to allocator
  logic [TILES-1:0]         res_valid;
  logic [TILES*RES_W-1:0]   res_data;
  logic [TILES-1:0]         cpl_valid;
  logic [TILES*CPL_W-1:0]   cpl_data;
  logic [TILES*PLANES-1:0]  slot_pop;
  logic [TILES-1:0]         lend_ready;
  logic [TILES-1:0]         rpq_valid;
  logic [TILES*RPQ_W-1:0]   rpq_data;
  logic [TILES-1:0]         rpq_ready;
  logic [TILES-1:0]         rpy_valid;
  logic [TILES*RPY_W-1:0]   rpy_data;
  logic [TILES-1:0]         owes_valid;
  logic [TILES*OWES_W-1:0]  owes_data;

  // configuration, sweep, indirect access, events
  logic [CFG_W-1:0]         cfg;
  logic                     sweep_start;
  logic [CFG_W-1:0]         tile_cfg [TILES];
  logic [TILES-1:0]         tile_sweep_start;
  logic [TILES-1:0]         tile_feed_mnt_valid;
  logic [TILES-1:0]         tile_feed_mnt_write;
  logic [2:0]               tile_feed_mnt_macro [TILES];
  logic [6:0]               tile_feed_mnt_addr [TILES];
  logic [63:0]              tile_feed_mnt_wdata [TILES];
  logic                     alloc_sweep_start;
  logic                     core_busy;
  logic [TILES-1:0]         tile_sweep_busy;
  logic [TILES-1:0]         tile_ready;
  logic                     alloc_sweep_busy;
  logic [TILES-1:0]         tile_mnt_valid;
  logic [TILES-1:0]         tile_mnt_ack;
  logic [TILES*64-1:0]      tile_mnt_rdata;
  logic                     alloc_mnt_valid;
  logic                     alloc_mnt_ack;
  logic [63:0]              alloc_mnt_rdata;
  logic                     mnt_write;
  logic [2:0]               mnt_macro;
  logic [6:0]               mnt_addr;
  logic [63:0]              mnt_wdata;
  logic [TILES*PLANES-1:0]  ret_drop;
  logic [TILES*6-1:0]       overflow;

  // MBIST
  logic                     core_mbist_mode;
  logic                     mbist_mode_q;
  logic [BIST_W-1:0]        bist_bus;
  logic                     mbist_done;
  logic [TILES*6-1:0]       tile_bist_fail;
  logic [1:0]               alloc_bist_fail;

  // ring crossing
  logic                     req_toggle;
  logic [15:0]              req_addr;
  logic [1:0]               req_count;
  logic                     req_write;
  logic [63:0]              req_wdata;
  logic                     ack_toggle;
  logic                     ack_refused;
  logic [63:0]              ack_rdata;
  logic                     acc_valid;
  logic                     acc_write;
  logic [5:0]               acc_addr;
  logic [15:0]              acc_wdata;
  logic [15:0]              acc_rdata;

  // pass-through
  logic [PT_W-1:0]          pt_middle;

  // reset synchronizers
  fcc_reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  fcc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_n)
  );

  fcc_reset_sync u_core_reset_ring (
    .clk(ring_clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_in_ring_n)
  );

  fcc_reset_sync u_ring_reset_core (
    .clk(clk),
    .rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_in_core_n)
  );

  // mbist_mode into the core clock. It has no test_mode bypass, unlike the
  // resets, since the pin stays 0 in shift and capture and both flops are
  // ordinary scan flops.
  fcc_sync u_mbist_sync (
    .clk(clk),
    .rst_n(core_reset_n),
    .d(mbist_mode),
    .q(core_mbist_mode)
  );

  // Every consumer takes the mode through one register of its own: the tiles
  // and the allocator at their pins, and the top's logic here. So all of them
  // change on the same edge, and the synchronizer's output crosses the die to
  // six flops only.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mbist_mode_q <= 1'b0;
    end else begin
      mbist_mode_q <= core_mbist_mode;
    end
  end

  // request lanes
  assign lanes_open = (&tile_ready) & ~alloc_sweep_busy & ~core_busy & ~mbist_mode_q;

  for (genvar i = 0; i < LANES; i++) begin : g_req_lane
    fcc_req_lane u_lane (
      .clk(clk),
      .rst_n(core_reset_n),
      .flush(sweep_start),
      .open(lanes_open),
      .req_valid(req_valid[i]),
      .req_ready(req_ready[i]),
      .req_data(req_data[REQ_W*i +: REQ_W]),
      .out_valid(lane_valid[i]),
      .out_data(lane_data[IN_W*i +: IN_W]),
      .out_ready(lane_ready[i]),
      .parity_error(req_parity_error[i])
    );

    for (genvar t = 0; t < TILES; t++) begin : g_steer
      assign tile_in_valid[t][i] = lane_valid[i][t];
      assign lane_ready[i][t] = tile_in_ready[t][i];
    end
  end

  // return lanes
  for (genvar k = 0; k < PLANES; k++) begin : g_ret_lane
    fcc_ret_lane u_lane (
      .clk(clk),
      .rst_n(core_reset_n),
      .ret_valid(ret_valid[k]),
      .ret_data(ret_data[RET_W*k +: RET_W]),
      .out_valid(return_valid[k]),
      .out_data(return_data[TRET_W*k +: TRET_W]),
      .parity_error(ret_parity_error[k])
    );

    for (genvar t = 0; t < TILES; t++) begin : g_steer
      assign tile_ret_valid[t][k] = return_valid[k][t];
    end
  end

  // Configuration and sweep start, one register stage into each tile, which
  // the floorplan places at the tile's pins. The allocator's start takes the
  // same stage, so all five partitions start in one cycle, and the register
  // file watches the allocator's copy. The copies carry keep, since synthesis
  // would otherwise merge them into one.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_feed
    logic [CFG_W-1:0] cfg_q;
    logic             sweep_start_q;

    (* keep *)
    always_ff @(posedge clk) begin
      cfg_q <= cfg;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        sweep_start_q <= 1'b0;
      end else begin
        sweep_start_q <= sweep_start;
      end
    end

    // The indirect access request takes the same stage. The register file
    // holds write, macro, address and data while the access is busy, and
    // the tile acknowledges the delayed valid.
    logic             mnt_valid_q;
    logic             mnt_write_q;
    logic [2:0]       mnt_macro_q;
    logic [6:0]       mnt_addr_q;
    logic [63:0]      mnt_wdata_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        mnt_valid_q <= 1'b0;
      end else begin
        mnt_valid_q <= tile_mnt_valid[t];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      mnt_write_q <= mnt_write;
      mnt_macro_q <= mnt_macro;
      mnt_addr_q <= mnt_addr;
      mnt_wdata_q <= mnt_wdata;
    end

    assign tile_cfg[t] = cfg_q;
    assign tile_sweep_start[t] = sweep_start_q;
    assign tile_feed_mnt_valid[t] = mnt_valid_q;
    assign tile_feed_mnt_write[t] = mnt_write_q;
    assign tile_feed_mnt_macro[t] = mnt_macro_q;
    assign tile_feed_mnt_addr[t] = mnt_addr_q;
    assign tile_feed_mnt_wdata[t] = mnt_wdata_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      alloc_sweep_start <= 1'b0;
    end else begin
      alloc_sweep_start <= sweep_start;
    end
  end

  // pool tiles
  fcc_tile u_tile0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(core_mbist_mode),
    .scan_in(scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
    .scan_out(scan_out[TILE_CHAINS*0 +: TILE_CHAINS]),
    .in_valid(tile_in_valid[0]),
    .in_data(lane_data),
    .in_ready(tile_in_ready[0]),
    .ret_valid(tile_ret_valid[0]),
    .ret_data(return_data),
    .res_valid(res_valid[0]),
    .res_data(res_data[RES_W*0 +: RES_W]),
    .cpl_valid(cpl_valid[0]),
    .cpl_data(cpl_data[CPL_W*0 +: CPL_W]),
    .slot_pop(slot_pop[PLANES*0 +: PLANES]),
    .lend_ready(lend_ready[0]),
    .rpq_valid(rpq_valid[0]),
    .rpq_data(rpq_data[RPQ_W*0 +: RPQ_W]),
    .rpq_ready(rpq_ready[0]),
    .rpy_valid(rpy_valid[0]),
    .rpy_data(rpy_data[RPY_W*0 +: RPY_W]),
    .owes_valid(owes_valid[0]),
    .owes_data(owes_data[OWES_W*0 +: OWES_W]),
    .cfg(tile_cfg[0]),
    .sweep_start(tile_sweep_start[0]),
    .sweep_busy(tile_sweep_busy[0]),
    .ready(tile_ready[0]),
    .mnt_valid(tile_feed_mnt_valid[0]),
    .mnt_write(tile_feed_mnt_write[0]),
    .mnt_macro(tile_feed_mnt_macro[0]),
    .mnt_addr(tile_feed_mnt_addr[0]),
    .mnt_wdata(tile_feed_mnt_wdata[0]),
    .mnt_ack(tile_mnt_ack[0]),
    .mnt_rdata(tile_mnt_rdata[64*0 +: 64]),
    .evt_ret_drop(ret_drop[PLANES*0 +: PLANES]),
    .evt_overflow(overflow[6*0 +: 6]),
    .bist_bus(bist_bus),
    .bist_fail(tile_bist_fail[6*0 +: 6])
  );

  fcc_tile u_tile1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(core_mbist_mode),
    .scan_in(scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
    .scan_out(scan_out[TILE_CHAINS*1 +: TILE_CHAINS]),
    .in_valid(tile_in_valid[1]),
    .in_data(lane_data),
    .in_ready(tile_in_ready[1]),
    .ret_valid(tile_ret_valid[1]),
    .ret_data(return_data),
    .res_valid(res_valid[1]),
    .res_data(res_data[RES_W*1 +: RES_W]),
    .cpl_valid(cpl_valid[1]),
    .cpl_data(cpl_data[CPL_W*1 +: CPL_W]),
    .slot_pop(slot_pop[PLANES*1 +: PLANES]),
    .lend_ready(lend_ready[1]),
    .rpq_valid(rpq_valid[1]),
    .rpq_data(rpq_data[RPQ_W*1 +: RPQ_W]),
    .rpq_ready(rpq_ready[1]),
    .rpy_valid(rpy_valid[1]),
    .rpy_data(rpy_data[RPY_W*1 +: RPY_W]),
    .owes_valid(owes_valid[1]),
    .owes_data(owes_data[OWES_W*1 +: OWES_W]),
    .cfg(tile_cfg[1]),
    .sweep_start(tile_sweep_start[1]),
    .sweep_busy(tile_sweep_busy[1]),
    .ready(tile_ready[1]),
    .mnt_valid(tile_feed_mnt_valid[1]),
    .mnt_write(tile_feed_mnt_write[1]),
    .mnt_macro(tile_feed_mnt_macro[1]),
    .mnt_addr(tile_feed_mnt_addr[1]),
    .mnt_wdata(tile_feed_mnt_wdata[1]),
    .mnt_ack(tile_mnt_ack[1]),
    .mnt_rdata(tile_mnt_rdata[64*1 +: 64]),
    .evt_ret_drop(ret_drop[PLANES*1 +: PLANES]),
    .evt_overflow(overflow[6*1 +: 6]),
    .bist_bus(bist_bus),
    .bist_fail(tile_bist_fail[6*1 +: 6])
  );

  fcc_tile u_tile2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(core_mbist_mode),
    .scan_in(scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
    .scan_out(scan_out[TILE_CHAINS*2 +: TILE_CHAINS]),
    .in_valid(tile_in_valid[2]),
    .in_data(lane_data),
    .in_ready(tile_in_ready[2]),
    .ret_valid(tile_ret_valid[2]),
    .ret_data(return_data),
    .res_valid(res_valid[2]),
    .res_data(res_data[RES_W*2 +: RES_W]),
    .cpl_valid(cpl_valid[2]),
    .cpl_data(cpl_data[CPL_W*2 +: CPL_W]),
    .slot_pop(slot_pop[PLANES*2 +: PLANES]),
    .lend_ready(lend_ready[2]),
    .rpq_valid(rpq_valid[2]),
    .rpq_data(rpq_data[RPQ_W*2 +: RPQ_W]),
    .rpq_ready(rpq_ready[2]),
    .rpy_valid(rpy_valid[2]),
    .rpy_data(rpy_data[RPY_W*2 +: RPY_W]),
    .owes_valid(owes_valid[2]),
    .owes_data(owes_data[OWES_W*2 +: OWES_W]),
    .cfg(tile_cfg[2]),
    .sweep_start(tile_sweep_start[2]),
    .sweep_busy(tile_sweep_busy[2]),
    .ready(tile_ready[2]),
    .mnt_valid(tile_feed_mnt_valid[2]),
    .mnt_write(tile_feed_mnt_write[2]),
    .mnt_macro(tile_feed_mnt_macro[2]),
    .mnt_addr(tile_feed_mnt_addr[2]),
    .mnt_wdata(tile_feed_mnt_wdata[2]),
    .mnt_ack(tile_mnt_ack[2]),
    .mnt_rdata(tile_mnt_rdata[64*2 +: 64]),
    .evt_ret_drop(ret_drop[PLANES*2 +: PLANES]),
    .evt_overflow(overflow[6*2 +: 6]),
    .bist_bus(bist_bus),
    .bist_fail(tile_bist_fail[6*2 +: 6])
  );

  fcc_tile u_tile3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(core_mbist_mode),
    .scan_in(scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
    .scan_out(scan_out[TILE_CHAINS*3 +: TILE_CHAINS]),
    .in_valid(tile_in_valid[3]),
    .in_data(lane_data),
    .in_ready(tile_in_ready[3]),
    .ret_valid(tile_ret_valid[3]),
    .ret_data(return_data),
    .res_valid(res_valid[3]),
    .res_data(res_data[RES_W*3 +: RES_W]),
    .cpl_valid(cpl_valid[3]),
    .cpl_data(cpl_data[CPL_W*3 +: CPL_W]),
    .slot_pop(slot_pop[PLANES*3 +: PLANES]),
    .lend_ready(lend_ready[3]),
    .rpq_valid(rpq_valid[3]),
    .rpq_data(rpq_data[RPQ_W*3 +: RPQ_W]),
    .rpq_ready(rpq_ready[3]),
    .rpy_valid(rpy_valid[3]),
    .rpy_data(rpy_data[RPY_W*3 +: RPY_W]),
    .owes_valid(owes_valid[3]),
    .owes_data(owes_data[OWES_W*3 +: OWES_W]),
    .cfg(tile_cfg[3]),
    .sweep_start(tile_sweep_start[3]),
    .sweep_busy(tile_sweep_busy[3]),
    .ready(tile_ready[3]),
    .mnt_valid(tile_feed_mnt_valid[3]),
    .mnt_write(tile_feed_mnt_write[3]),
    .mnt_macro(tile_feed_mnt_macro[3]),
    .mnt_addr(tile_feed_mnt_addr[3]),
    .mnt_wdata(tile_feed_mnt_wdata[3]),
    .mnt_ack(tile_mnt_ack[3]),
    .mnt_rdata(tile_mnt_rdata[64*3 +: 64]),
    .evt_ret_drop(ret_drop[PLANES*3 +: PLANES]),
    .evt_overflow(overflow[6*3 +: 6]),
    .bist_bus(bist_bus),
    .bist_fail(tile_bist_fail[6*3 +: 6])
  );

  // allocator and grant lanes
  fcc_alloc u_alloc (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(core_mbist_mode),
    .scan_in(scan_in[ALLOC_CHAIN +: ALLOC_CHAINS]),
    .scan_out(scan_out[ALLOC_CHAIN +: ALLOC_CHAINS]),
    .res_valid(res_valid),
    .res_data(res_data),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .slot_pop(slot_pop),
    .lend_ready(lend_ready),
    .rpq_valid(rpq_valid),
    .rpq_data(rpq_data),
    .rpq_ready(rpq_ready),
    .rpy_valid(rpy_valid),
    .rpy_data(rpy_data),
    .owes_valid(owes_valid),
    .owes_data(owes_data),
    .gnt_valid(gnt_valid),
    .gnt_data(gnt_data),
    .gnt_ready(gnt_ready),
    .sweep_start(alloc_sweep_start),
    .sweep_busy(alloc_sweep_busy),
    .mnt_valid(alloc_mnt_valid),
    .mnt_write(mnt_write),
    .mnt_macro(mnt_macro[0]),
    .mnt_addr(mnt_addr),
    .mnt_wdata(mnt_wdata),
    .mnt_ack(alloc_mnt_ack),
    .mnt_rdata(alloc_mnt_rdata),
    .bist_bus(bist_bus),
    .bist_fail(alloc_bist_fail)
  );

  // ring master and its crossing into the core clock
  fcc_ring_master u_ring_master (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_rst_n(core_reset_in_ring_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .core_busy(core_busy),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_count(req_count),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_refused(ack_refused),
    .ack_rdata(ack_rdata)
  );

  fcc_reg_bridge u_reg_bridge (
    .clk(clk),
    .rst_n(core_reset_n),
    .ring_rst_n(ring_reset_in_core_n),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_count(req_count),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .ack_refused(ack_refused),
    .ack_rdata(ack_rdata),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  // register file
  fcc_regfile u_regfile (
    .clk(clk),
    .rst_n(core_reset_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .cfg(cfg),
    .sweep_start(sweep_start),
    .partition_start(alloc_sweep_start),
    .core_busy(core_busy),
    .tile_sweep_busy(tile_sweep_busy),
    .alloc_sweep_busy(alloc_sweep_busy),
    .mbist_mode(mbist_mode_q),
    .mbist_done(mbist_done),
    .mbist_fail({alloc_bist_fail, tile_bist_fail}),
    .req_parity_error(req_parity_error),
    .ret_parity_error(ret_parity_error),
    .ret_drop(ret_drop),
    .overflow(overflow),
    .tile_mnt_valid(tile_mnt_valid),
    .alloc_mnt_valid(alloc_mnt_valid),
    .mnt_write(mnt_write),
    .mnt_macro(mnt_macro),
    .mnt_addr(mnt_addr),
    .mnt_wdata(mnt_wdata),
    .tile_mnt_ack(tile_mnt_ack),
    .tile_mnt_rdata(tile_mnt_rdata),
    .alloc_mnt_ack(alloc_mnt_ack),
    .alloc_mnt_rdata(alloc_mnt_rdata)
  );

  // MBIST controller
  fcc_mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode_q),
    .bist_bus(bist_bus),
    .done(mbist_done)
  );

  // pass-through stations
  fcc_pt_station u_pt_west (
    .clk(clk),
    .d(pt_in),
    .q(pt_middle)
  );

  fcc_pt_station u_pt_east (
    .clk(clk),
    .d(pt_middle),
    .q(pt_out)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN] = '0;

endmodule
