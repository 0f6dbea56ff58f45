{
  "top": "electrode",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_bit.sv",
    "rtl/electrode/electrode.sv",
    "rtl/electrode/electrode_baseline.sv",
    "rtl/electrode/electrode_capture.sv",
    "rtl/electrode/electrode_fifo_read.sv",
    "rtl/electrode/electrode_fir_word.sv",
    "rtl/electrode/electrode_regs.sv",
    "rtl/electrode/electrode_taps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "adc_dco",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpm_chip_tb",
    "files": [
      "rtl/common/clock_divider.sv",
      "rtl/common/sram_1p_256x16.sv",
      "rtl/common/sram_1p_256x64.sv",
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
      "rtl/top/top_registers.sv",
      "tb/adc_source.sv",
      "tb/bpm_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_electrode0",
    "seconds": 35.1,
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=access",
      "+test=registers",
      "+test=restart",
      "+test=resets",
      "+test=limits",
      "+test=alignment",
      "+test=recovery",
      "+test=partial",
      "+test=guard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/electrode/config.mk",
    "sdc": [
      "constraints/electrode_func.sdc"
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
