{
  "top": "join_engine",
  "files": [
    "rtl/join_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/part_inq.sv",
    "rtl/win_ctrl.sv",
    "rtl/lane.sv",
    "rtl/match_buffer.sv",
    "rtl/match_select.sv",
    "rtl/res_queue.sv",
    "rtl/part_bist.sv",
    "rtl/join_partition.sv",
    "rtl/ingress.sv",
    "rtl/ts_merge.sv",
    "rtl/key_hash.sv",
    "rtl/dispatch.sv",
    "rtl/order_log.sv",
    "rtl/egress_merge.sv",
    "rtl/egress.sv",
    "rtl/pass_stage.sv",
    "rtl/part_ctrl_regs.sv",
    "rtl/reset_mux.sv",
    "rtl/rst_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/counters.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/join_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.64, "target_ns": 0.64},
    {"port": "hclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "join_engine_tb",
    "files": ["tb/part_model_pkg.sv", "tb/join_model_pkg.sv", "tb/join_stim_pkg.sv", "tb/join_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uniform,egress",
      "+test=bist_fault,latency +sram_fault=u_egress.g_macro[2] +fail_macro=86",
      "+test=bist_fault,pass +sram_fault=u_partition_0.g_lane[2].u_lane.u_ram_s +fail_macro=5",
      "+test=bist",
      "+test=bist_traffic",
      "+test=ahb",
      "+test=resets",
      "+test=late_wrap",
      "+test=review",
      "+test=control",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/join_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64", "join_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/join_engine/config.mk", "sdc": ["constraints/join_engine/flow.sdc"]},
  "goal": {"figure": "bench_tuples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
