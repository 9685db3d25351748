{
  "top": "ire_top",
  "files": [
    "rtl/ire_clock_gate.v",
    "rtl/ire_reset_copies.v",
    "rtl/ire_reset_sync.v",
    "rtl/ire_sram.v",
    "rtl/ire_derotate.v",
    "rtl/ire_mean.v",
    "rtl/ire_residual.v",
    "rtl/ire_median.v",
    "rtl/ire_weight.v",
    "rtl/ire_refit.v",
    "rtl/ire_cordic.v",
    "rtl/ire_tile.v",
    "rtl/ire_dma_in.v",
    "rtl/ire_bank.v",
    "rtl/ire_read_seq.v",
    "rtl/ire_feeder.v",
    "rtl/ire_collector.v",
    "rtl/ire_regs.v",
    "rtl/ire_bist.v",
    "rtl/ire_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_ctrl", "period_ns": 15.0, "target_ns": 15.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctrl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ire_top_tb",
    "files": ["tb/ire_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=codes",
                  "+test=thresholds", "+test=bist", "+test=reset_core +seed=3", "+test=reset_ctrl +seed=4",
                  "+test=reset_both +seed=5", "+test=registers", "+test=thresholds +seed=7", "+test=errors +seed=9"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ire_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "ire_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ire_top/config.mk", "sdc": ["constraints/ire_top_func.sdc"]},
  "goal": {"figure": "bench_results_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
