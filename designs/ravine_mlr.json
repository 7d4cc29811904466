{
  "top": "ravine_mlr",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "s_axi_aclk", "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ravine_mlr_tb",
    "files": ["tb/ravine_mlr_model_pkg.sv", "tb/ravine_mlr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=loops", "+test=exit,stop_in_pass,stop_at_exit,stop_at_halt", "+test=exit_refill", "+test=rejoin", "+test=reset_core", "+test=reset_axi", "+test=registers,counter_clear,clear_collision,clear_after_reset,irq_clear_race", "+test=faillog,log_read_drain", "+test=errors,fifth_event,loop_long_span", "+test=fill,fill_order", "+test=short_loops,one_pass_resident"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ravine_mlr_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "ravine_site"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ravine_mlr/config.mk", "sdc": ["flow/ravine_mlr/func.sdc"]},
  "goal": {"figure": "bench_stall_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
