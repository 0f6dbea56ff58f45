{
  "top": "electrode",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "adc_dco", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "adc_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bpm_chip_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_electrode0",
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/electrode/config.mk", "sdc": ["constraints/electrode_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_slot", "claimed": 6.0},
  "lineage": {"kind": "own", "documents": []}
}
