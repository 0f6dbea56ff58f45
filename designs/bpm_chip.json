{
  "top": "bpm_chip",
  "files": [
    "rtl/common/clock_divider.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x16.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_bit.sv",
    "rtl/electrode/electrode.sv",
    "rtl/electrode/electrode_baseline.sv",
    "rtl/electrode/electrode_capture.sv",
    "rtl/electrode/electrode_fifo_read.sv",
    "rtl/electrode/electrode_fir_word.sv",
    "rtl/electrode/electrode_regs.sv",
    "rtl/electrode/electrode_taps.sv",
    "rtl/top/averager.sv",
    "rtl/top/bpm_chip.sv",
    "rtl/top/bpm_core.sv",
    "rtl/top/combiner.sv",
    "rtl/top/divider.sv",
    "rtl/top/frame_builder.sv",
    "rtl/top/gate_table.sv",
    "rtl/top/register_bus.sv",
    "rtl/top/result_transmitter.sv",
    "rtl/top/slot_delay.sv",
    "rtl/top/slot_timer.sv",
    "rtl/top/spi_slave.sv",
    "rtl/top/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "adc0_dco",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc1_dco",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc2_dco",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc3_dco",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bpm_chip_tb",
    "files": [
      "tb/adc_source.sv",
      "tb/bpm_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 43.8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=access",
      "+test=registers",
      "+test=restart",
      "+test=resets",
      "+test=limits",
      "+test=alignment",
      "+test=marker",
      "+test=recovery",
      "+test=partial",
      "+test=guard"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "electrode"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bpm_chip/config.mk",
    "sdc": [
      "constraints/bpm_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_slot",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
