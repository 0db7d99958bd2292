{
  "top": "upl_top",
  "files": [
    "rtl/upl_sram.sv",
    "rtl/upl_clock_gate.sv",
    "rtl/upl_bank_sched.sv",
    "rtl/upl_crossbar.sv",
    "rtl/upl_capture.sv",
    "rtl/upl_lane_ctrl.sv",
    "rtl/upl_correlator.sv",
    "rtl/upl_search.sv",
    "rtl/upl_popcount16.sv",
    "rtl/upl_track_compare.sv",
    "rtl/upl_checker.sv",
    "rtl/upl_tracker.sv",
    "rtl/upl_lane.sv",
    "rtl/upl_sync.sv",
    "rtl/upl_clamp.sv",
    "rtl/upl_reset_sync.sv",
    "rtl/upl_ahb_slave.sv",
    "rtl/upl_global_regs.sv",
    "rtl/upl_lane_regs.sv",
    "rtl/upl_settings_cdc.sv",
    "rtl/upl_command_cdc.sv",
    "rtl/upl_status_cdc.sv",
    "rtl/upl_snapshot_cdc.sv",
    "rtl/upl_counter.sv",
    "rtl/upl_counters.sv",
    "build/upl_top_eco/src/rtl/upl_power.sv",
    "build/upl_top_eco/src/rtl/upl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "upl_top_tb",
    "files": [
      "build/upl_top_eco/src/tb/upl_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=slips",
      "+test=patterns",
      "+test=learn",
      "+test=ahb",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=power",
      "+test=counters",
      "+test=power_sequence +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/upl_model.py",
  "macros": [
    "fakeram_256x64",
    "upl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/upl_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "search_pairs_per_correlator",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
