{
  "top": "ravine_site",
  "files": ["rtl/ravine_site*.sv", "rtl/ravine_sram_*.sv", "rtl/ravine_clock_gate.sv", "rtl/ravine_reset_sync.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.51, "target_ns": 8.51}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ravine_mlr_tb",
    "files": ["rtl/ravine_mlr*.sv", "tb/ravine_mlr_model_pkg.sv", "tb/ravine_mlr_tb.sv"],
    "instance": "dut.u_site0",
    "plusargs": ["+test=workload", "+test=loops", "+test=exit,stop_in_pass,stop_at_exit,stop_at_halt", "+test=exit_refill", "+test=rejoin", "+test=reset_core", "+test=reset_axi", "+test=registers", "+test=faillog,log_read_drain", "+test=errors,fifth_event,loop_long_span", "+test=fill,fill_order", "+test=short_loops,one_pass_resident"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ravine_mlr_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ravine_site/config.mk", "sdc": ["flow/ravine_site/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
