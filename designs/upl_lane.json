{
  "top": "upl_lane",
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
    "rtl/upl_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "upl_lane_tb",
    "files": [
      "tb/upl_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=slip_p20",
      "+test=slip_p100",
      "+test=slip_p1000",
      "+test=slip_p32768",
      "+test=preamble",
      "+test=square",
      "+test=lags",
      "+test=threshold",
      "+test=commands",
      "+test=reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/upl_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/upl_lane_func.sdc"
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
