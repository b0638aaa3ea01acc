{
  "top": "fcc_alloc",
  "files": [
    "rtl/fcc_pkg.sv",
    "rtl/fcc_sram_128x64.sv",
    "rtl/fcc_alloc.sv",
    "rtl/fcc_alloc_intake.sv",
    "rtl/fcc_alloc_lane.sv",
    "rtl/fcc_alloc_repay_queue.sv",
    "rtl/fcc_alloc_rr4.sv",
    "rtl/fcc_alloc_slot.sv",
    "rtl/fcc_ledger_field.sv",
    "rtl/fcc_ledger_pipe.sv",
    "rtl/fcc_ledger_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fcc_tb",
    "files": [
      "rtl/fcc_clock_gate.sv",
      "rtl/fcc_mbist_ctrl.sv",
      "rtl/fcc_pool_e2e.sv",
      "rtl/fcc_pool_stage.sv",
      "rtl/fcc_pt_station.sv",
      "rtl/fcc_reg_bridge.sv",
      "rtl/fcc_reg_counter.sv",
      "rtl/fcc_regfile.sv",
      "rtl/fcc_req_lane.sv",
      "rtl/fcc_reset_sync.sv",
      "rtl/fcc_ret_lane.sv",
      "rtl/fcc_ring_master.sv",
      "rtl/fcc_sram_64x64.sv",
      "rtl/fcc_sync.sv",
      "rtl/fcc_tile.sv",
      "rtl/fcc_tile_intake.sv",
      "rtl/fcc_tile_lend.sv",
      "rtl/fcc_tile_mnt.sv",
      "rtl/fcc_tile_msgs.sv",
      "rtl/fcc_tile_pick.sv",
      "rtl/fcc_tile_result.sv",
      "rtl/fcc_tile_retq.sv",
      "rtl/fcc_tile_returns.sv",
      "rtl/fcc_tile_rr4.sv",
      "rtl/fcc_tile_slots.sv",
      "rtl/fcc_tile_sweep.sv",
      "rtl/fcc_top.sv",
      "tb/fcc_bench_pkg.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/fcc_tb_passthrough.sv",
      "tb/fcc_tb_ring.sv",
      "tb/fcc_tb_score.sv",
      "tb/fcc_tb_traffic.sv",
      "tb/fcc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_alloc",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=indirect",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=borrow",
      "+test=return_burst",
      "+test=stall",
      "+test=parity",
      "+test=same_word"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": "model/fcc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fcc_alloc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
