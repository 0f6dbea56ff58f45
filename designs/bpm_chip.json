{
  "top": "bpm_chip",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "adc0_dco", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "adc1_dco", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "adc2_dco", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "adc3_dco", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "bpm_chip_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bpm_chip/config.mk", "sdc": ["constraints/bpm_chip_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_slot", "claimed": 6.0},
  "lineage": {"kind": "own", "documents": []}
}
