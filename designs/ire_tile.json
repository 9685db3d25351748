{
  "top": "ire_tile",
  "files": [
    "rtl/ire_clock_gate.v",
    "rtl/ire_reset_copies.v",
    "rtl/ire_derotate.v",
    "rtl/ire_mean.v",
    "rtl/ire_residual.v",
    "rtl/ire_median.v",
    "rtl/ire_weight.v",
    "rtl/ire_refit.v",
    "rtl/ire_cordic.v",
    "rtl/ire_tile.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "ire_tile_tb",
    "files": ["tb/ire_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=thresholds",
      "+test=gaps",
      "+test=reset",
      "+test=reset_sweep",
      "+test=corners",
      "+test=banks",
      "+test=ties",
      "+test=rounding",
      "+test=gaps +seed=2",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ire_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ire_tile/config.mk", "sdc": ["constraints/ire_tile_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
