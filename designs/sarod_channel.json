{
  "top": "sarod_channel",
  "files": [
    "rtl/common/sarod_sync.sv",
    "rtl/common/sarod_reset_sync.sv",
    "rtl/common/sarod_clock_gate.sv",
    "rtl/common/sarod_sram_1024x64.sv",
    "rtl/channel/sarod_input.sv",
    "rtl/channel/sarod_window.sv",
    "rtl/channel/sarod_sad.sv",
    "rtl/channel/sarod_interp.sv",
    "rtl/channel/sarod_merge.sv",
    "rtl/channel/sarod_zone.sv",
    "rtl/channel/sarod_config.sv",
    "rtl/channel/sarod_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.8,
      "target_ns": 9.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sarod_tb",
    "files": [
      "rtl/common/sarod_sram_256x32.sv",
      "rtl/top/sarod_regport.sv",
      "rtl/top/sarod_regfile.sv",
      "rtl/top/sarod_shadow.sv",
      "rtl/top/sarod_stats.sv",
      "rtl/top/sarod_spine.sv",
      "rtl/top/sarod_top.sv",
      "tb/sarod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=frame_edges",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=config",
      "+test=stats",
      "+test=malformed",
      "+test=enable",
      "+test=rearm"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/plan.rst",
  "model": "model/sarod_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sarod_channel/config.mk",
    "sdc": [
      "constraints/sarod_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 30
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
