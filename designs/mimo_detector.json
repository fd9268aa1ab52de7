{
  "top": "mimo_detector",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/reset_sync.sv",
    "rtl/factor_store.sv",
    "rtl/tile_ingress.sv",
    "rtl/rotation_unit.sv",
    "rtl/candidate_gen.sv",
    "rtl/metric_engine.sv",
    "rtl/min_tracker.sv",
    "rtl/llr_unit.sv",
    "rtl/det_tile.sv",
    "rtl/obs_ingress.sv",
    "rtl/config_decoder.sv",
    "rtl/factor_ingress.sv",
    "rtl/spine.sv",
    "rtl/llr_merge.sv",
    "rtl/mimo_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mimo_detector_tb",
    "files": [
      "tb/mimo_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=stalls +seed=1",
      "+test=stalls +case=stalls +seed=2",
      "+test=config +case=config",
      "+test=reload +case=reload",
      "+test=short +case=short",
      "+test=isolated +case=isolated",
      "+test=extreme +case=extreme",
      "+test=reset +case=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_load +case=reset_load",
      "+test=preoffer +case=preoffer",
      "+test=preoffer_open +case=preoffer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram_256x128",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mimo_detector/config.mk",
    "sdc": [
      "constraints/mimo_detector.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_rate_mtps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
