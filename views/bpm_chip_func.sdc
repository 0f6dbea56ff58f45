# make handoff: scripts/handoff_sdc.tcl, constraints/bpm_chip_func.sdc on build/bpm_chip/final/bpm_chip.odb
# libraries: sg13g2_stdcell_slow_1p08V_125C.lib -corner slow, RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib -corner slow, RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib -corner slow, RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib -corner slow, electrode_slow.lib -corner slow, sg13g2_io_slow_1p08V_3p0V_125C.lib -corner slow, sg13g2_stdcell_typ_1p20V_25C.lib -corner typ, RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib -corner typ, RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib -corner typ, RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib -corner typ, electrode_typ.lib -corner typ, sg13g2_io_typ_1p2V_3p3V_25C.lib -corner typ, sg13g2_stdcell_fast_1p32V_m40C.lib -corner fast, RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib -corner fast, RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib -corner fast, RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib -corner fast, electrode_fast.lib -corner fast, sg13g2_io_fast_1p32V_3p6V_m40C.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design bpm_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name CORE_CLK -period 6.6660 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2000 CORE_CLK
set_clock_uncertainty -hold 0.0500 CORE_CLK
set_propagated_clock [get_clocks {CORE_CLK}]
create_clock -name ADC_DCO0 -period 20.0000 [get_ports {adc0_dco}]
set_clock_uncertainty -setup 0.2000 ADC_DCO0
set_clock_uncertainty -hold 0.0500 ADC_DCO0
set_propagated_clock [get_clocks {ADC_DCO0}]
create_clock -name ADC_DCO1 -period 20.0000 [get_ports {adc1_dco}]
set_clock_uncertainty -setup 0.2000 ADC_DCO1
set_clock_uncertainty -hold 0.0500 ADC_DCO1
set_propagated_clock [get_clocks {ADC_DCO1}]
create_clock -name ADC_DCO2 -period 20.0000 [get_ports {adc2_dco}]
set_clock_uncertainty -setup 0.2000 ADC_DCO2
set_clock_uncertainty -hold 0.0500 ADC_DCO2
set_propagated_clock [get_clocks {ADC_DCO2}]
create_clock -name ADC_DCO3 -period 20.0000 [get_ports {adc3_dco}]
set_clock_uncertainty -setup 0.2000 ADC_DCO3
set_clock_uncertainty -hold 0.0500 ADC_DCO3
set_propagated_clock [get_clocks {ADC_DCO3}]
create_clock -name SCK -period 40.0000 [get_ports {spi_sck}]
set_clock_uncertainty -setup 0.2000 SCK
set_clock_uncertainty -hold 0.0500 SCK
set_propagated_clock [get_clocks {SCK}]
create_generated_clock -name OUT_CLK -source [get_ports {core_clk}] -master_clock [get_clocks {CORE_CLK}] -divide_by 2 [get_pins {_11967_/X}]
set_clock_uncertainty -setup 0.2000 OUT_CLK
set_clock_uncertainty -hold 0.0500 OUT_CLK
set_propagated_clock [get_clocks {OUT_CLK}]
create_generated_clock -name OUT_CLK_FWD -source [get_ports {core_clk}] -master_clock [get_clocks {CORE_CLK}] -edges {3 5 7} [get_ports {res_clk}]
set_clock_uncertainty -setup 0.2000 OUT_CLK_FWD
set_clock_uncertainty -hold 0.0500 OUT_CLK_FWD
set_propagated_clock [get_clocks {OUT_CLK_FWD}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -min -add_delay [get_ports {adc0_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -max -add_delay [get_ports {adc0_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -clock_fall -min -add_delay [get_ports {adc0_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -clock_fall -max -add_delay [get_ports {adc0_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -min -add_delay [get_ports {adc0_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -max -add_delay [get_ports {adc0_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -clock_fall -min -add_delay [get_ports {adc0_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -clock_fall -max -add_delay [get_ports {adc0_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -min -add_delay [get_ports {adc0_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -max -add_delay [get_ports {adc0_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -clock_fall -min -add_delay [get_ports {adc0_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -clock_fall -max -add_delay [get_ports {adc0_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -min -add_delay [get_ports {adc0_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -max -add_delay [get_ports {adc0_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -clock_fall -min -add_delay [get_ports {adc0_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -clock_fall -max -add_delay [get_ports {adc0_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -min -add_delay [get_ports {adc0_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -max -add_delay [get_ports {adc0_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -clock_fall -min -add_delay [get_ports {adc0_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -clock_fall -max -add_delay [get_ports {adc0_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -min -add_delay [get_ports {adc0_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -max -add_delay [get_ports {adc0_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO0}] -clock_fall -min -add_delay [get_ports {adc0_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO0}] -clock_fall -max -add_delay [get_ports {adc0_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -min -add_delay [get_ports {adc1_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -max -add_delay [get_ports {adc1_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -clock_fall -min -add_delay [get_ports {adc1_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -clock_fall -max -add_delay [get_ports {adc1_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -min -add_delay [get_ports {adc1_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -max -add_delay [get_ports {adc1_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -clock_fall -min -add_delay [get_ports {adc1_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -clock_fall -max -add_delay [get_ports {adc1_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -min -add_delay [get_ports {adc1_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -max -add_delay [get_ports {adc1_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -clock_fall -min -add_delay [get_ports {adc1_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -clock_fall -max -add_delay [get_ports {adc1_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -min -add_delay [get_ports {adc1_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -max -add_delay [get_ports {adc1_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -clock_fall -min -add_delay [get_ports {adc1_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -clock_fall -max -add_delay [get_ports {adc1_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -min -add_delay [get_ports {adc1_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -max -add_delay [get_ports {adc1_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -clock_fall -min -add_delay [get_ports {adc1_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -clock_fall -max -add_delay [get_ports {adc1_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -min -add_delay [get_ports {adc1_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -max -add_delay [get_ports {adc1_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO1}] -clock_fall -min -add_delay [get_ports {adc1_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO1}] -clock_fall -max -add_delay [get_ports {adc1_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -min -add_delay [get_ports {adc2_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -max -add_delay [get_ports {adc2_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -clock_fall -min -add_delay [get_ports {adc2_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -clock_fall -max -add_delay [get_ports {adc2_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -min -add_delay [get_ports {adc2_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -max -add_delay [get_ports {adc2_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -clock_fall -min -add_delay [get_ports {adc2_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -clock_fall -max -add_delay [get_ports {adc2_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -min -add_delay [get_ports {adc2_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -max -add_delay [get_ports {adc2_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -clock_fall -min -add_delay [get_ports {adc2_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -clock_fall -max -add_delay [get_ports {adc2_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -min -add_delay [get_ports {adc2_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -max -add_delay [get_ports {adc2_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -clock_fall -min -add_delay [get_ports {adc2_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -clock_fall -max -add_delay [get_ports {adc2_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -min -add_delay [get_ports {adc2_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -max -add_delay [get_ports {adc2_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -clock_fall -min -add_delay [get_ports {adc2_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -clock_fall -max -add_delay [get_ports {adc2_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -min -add_delay [get_ports {adc2_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -max -add_delay [get_ports {adc2_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO2}] -clock_fall -min -add_delay [get_ports {adc2_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO2}] -clock_fall -max -add_delay [get_ports {adc2_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -min -add_delay [get_ports {adc3_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -max -add_delay [get_ports {adc3_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -clock_fall -min -add_delay [get_ports {adc3_d[0]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -clock_fall -max -add_delay [get_ports {adc3_d[0]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -min -add_delay [get_ports {adc3_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -max -add_delay [get_ports {adc3_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -clock_fall -min -add_delay [get_ports {adc3_d[1]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -clock_fall -max -add_delay [get_ports {adc3_d[1]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -min -add_delay [get_ports {adc3_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -max -add_delay [get_ports {adc3_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -clock_fall -min -add_delay [get_ports {adc3_d[2]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -clock_fall -max -add_delay [get_ports {adc3_d[2]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -min -add_delay [get_ports {adc3_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -max -add_delay [get_ports {adc3_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -clock_fall -min -add_delay [get_ports {adc3_d[3]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -clock_fall -max -add_delay [get_ports {adc3_d[3]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -min -add_delay [get_ports {adc3_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -max -add_delay [get_ports {adc3_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -clock_fall -min -add_delay [get_ports {adc3_d[4]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -clock_fall -max -add_delay [get_ports {adc3_d[4]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -min -add_delay [get_ports {adc3_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -max -add_delay [get_ports {adc3_d[5]}]
set_input_delay 1.0000 -clock [get_clocks {ADC_DCO3}] -clock_fall -min -add_delay [get_ports {adc3_d[5]}]
set_input_delay 4.5000 -clock [get_clocks {ADC_DCO3}] -clock_fall -max -add_delay [get_ports {adc3_d[5]}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {SCK}] -clock_fall -min -add_delay [get_ports {spi_csn}]
set_input_delay 12.0000 -clock [get_clocks {SCK}] -clock_fall -max -add_delay [get_ports {spi_csn}]
set_input_delay 0.0000 -clock [get_clocks {SCK}] -clock_fall -min -add_delay [get_ports {spi_mosi}]
set_input_delay 12.0000 -clock [get_clocks {SCK}] -clock_fall -max -add_delay [get_ports {spi_mosi}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {turn_mark}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[0]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[0]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[1]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[1]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[2]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[2]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[3]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[3]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[4]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[4]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[5]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[5]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[6]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[6]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_d[7]}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_d[7]}]
set_output_delay -1.0000 -clock [get_clocks {OUT_CLK_FWD}] -min -add_delay [get_ports {res_frame}]
set_output_delay 5.0000 -clock [get_clocks {OUT_CLK_FWD}] -max -add_delay [get_ports {res_frame}]
set_output_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {SCK}] -min -add_delay [get_ports {spi_miso}]
set_output_delay 12.0000 -clock [get_clocks {SCK}] -max -add_delay [get_ports {spi_miso}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {ADC_DCO0}] 6.6660
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {ADC_DCO1}] 6.6660
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {ADC_DCO2}] 6.6660
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {ADC_DCO3}] 6.6660
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {SCK}] 6.6660
set_max_delay -ignore_clock_latency\
    -from [get_clocks {SCK}]\
    -to [get_clocks {CORE_CLK}] 6.6660
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 20.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {turn_mark}] 6.6660
set_max_delay\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]] 40.0000
set_false_path -hold\
    -from [get_clocks {CORE_CLK}]\
    -to [list [get_clocks {ADC_DCO0}]\
           [get_clocks {ADC_DCO1}]\
           [get_clocks {ADC_DCO2}]\
           [get_clocks {ADC_DCO3}]\
           [get_clocks {SCK}]]
set_false_path -hold\
    -from [get_clocks {SCK}]\
    -to [get_clocks {CORE_CLK}]
set_false_path -hold\
    -from [list [get_ports {rst_n}]\
           [get_ports {turn_mark}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {res_clk}]
set_load -pin_load 5.0000 [get_ports {res_frame}]
set_load -pin_load 5.0000 [get_ports {spi_miso}]
set_load -pin_load 5.0000 [get_ports {res_d[7]}]
set_load -pin_load 5.0000 [get_ports {res_d[6]}]
set_load -pin_load 5.0000 [get_ports {res_d[5]}]
set_load -pin_load 5.0000 [get_ports {res_d[4]}]
set_load -pin_load 5.0000 [get_ports {res_d[3]}]
set_load -pin_load 5.0000 [get_ports {res_d[2]}]
set_load -pin_load 5.0000 [get_ports {res_d[1]}]
set_load -pin_load 5.0000 [get_ports {res_d[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_csn}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_mosi}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {spi_sck}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {turn_mark}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_input_transition 1.2000 [get_ports {adc0_dco}]
set_input_transition 1.2000 [get_ports {adc1_dco}]
set_input_transition 1.2000 [get_ports {adc2_dco}]
set_input_transition 1.2000 [get_ports {adc3_dco}]
set_input_transition 1.2000 [get_ports {adc0_d[5]}]
set_input_transition 1.2000 [get_ports {adc0_d[4]}]
set_input_transition 1.2000 [get_ports {adc0_d[3]}]
set_input_transition 1.2000 [get_ports {adc0_d[2]}]
set_input_transition 1.2000 [get_ports {adc0_d[1]}]
set_input_transition 1.2000 [get_ports {adc0_d[0]}]
set_input_transition 1.2000 [get_ports {adc1_d[5]}]
set_input_transition 1.2000 [get_ports {adc1_d[4]}]
set_input_transition 1.2000 [get_ports {adc1_d[3]}]
set_input_transition 1.2000 [get_ports {adc1_d[2]}]
set_input_transition 1.2000 [get_ports {adc1_d[1]}]
set_input_transition 1.2000 [get_ports {adc1_d[0]}]
set_input_transition 1.2000 [get_ports {adc2_d[5]}]
set_input_transition 1.2000 [get_ports {adc2_d[4]}]
set_input_transition 1.2000 [get_ports {adc2_d[3]}]
set_input_transition 1.2000 [get_ports {adc2_d[2]}]
set_input_transition 1.2000 [get_ports {adc2_d[1]}]
set_input_transition 1.2000 [get_ports {adc2_d[0]}]
set_input_transition 1.2000 [get_ports {adc3_d[5]}]
set_input_transition 1.2000 [get_ports {adc3_d[4]}]
set_input_transition 1.2000 [get_ports {adc3_d[3]}]
set_input_transition 1.2000 [get_ports {adc3_d[2]}]
set_input_transition 1.2000 [get_ports {adc3_d[1]}]
set_input_transition 1.2000 [get_ports {adc3_d[0]}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
