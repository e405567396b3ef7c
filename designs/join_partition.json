{
  "top": "join_partition",
  "files": [
    "rtl/join_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/part_inq.sv",
    "rtl/win_ctrl.sv",
    "rtl/lane.sv",
    "rtl/match_buffer.sv",
    "rtl/match_select.sv",
    "rtl/res_queue.sv",
    "rtl/part_bist.sv",
    "rtl/join_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "join_partition_tb",
    "files": [
      "tb/part_model_pkg.sv",
      "tb/join_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=matches +seed=3",
      "+test=hazard +seed=4",
      "+test=limits +seed=5",
      "+test=tick +seed=6",
      "+test=credits +seed=7",
      "+test=reset +seed=8",
      "+test=bist +seed=9",
      "+test=bist_walk +seed=10 +sram_fault=[0].u_lane.u_ram_r,[0].u_lane.u_ram_s,[1].u_lane.u_ram_r,[1].u_lane.u_ram_s,[2].u_lane.u_ram_r,[2].u_lane.u_ram_s,[3].u_lane.u_ram_r,[3].u_lane.u_ram_s,[4].u_lane.u_ram_r,[4].u_lane.u_ram_s",
      "+test=bist_walk +seed=11 +sram_fault=[5].u_lane.u_ram_r,[5].u_lane.u_ram_s,[6].u_lane.u_ram_r,[6].u_lane.u_ram_s,[7].u_lane.u_ram_r,[7].u_lane.u_ram_s,g_ram[0],g_ram[1],g_ram[2],g_ram[3]",
      "+test=bist +seed=12 +sram_fault=g_lane[0].u_lane +fail_macro=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/part_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/join_partition/config.mk",
    "sdc": [
      "constraints/join_partition/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_part_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
