# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The timing views are written without driving cells, because the top adds its own drive to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ports toward the top
# Every such port is registered at its pin on both sides. Of each CORE_CLK period the top takes
# 65% for its launch, its wire and its capture, the partition 35% for its own pin-to-register
# path. Delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival CORE_CLK]
set input_share 0.65
set output_share 0.65
set input_min 0.1
set output_min 0.0
set core_inputs [get_ports {slot_* reg_req reg_we reg_addr* reg_wdata* scan_in}]
set core_outputs [get_ports {reg_ack reg_rdata* smp_* scan_out}]
set_input_delay {*}$core_outside -max [expr {$input_share * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min $input_min $core_inputs
set_output_delay {*}$core_outside -max [expr {$output_share * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min $output_min $core_outputs

# core reset and scan enable
# rst_n asserts at any time but is released by a CORE_CLK register of the top, so recovery and
# removal are timed. It and scan_en reach every register of the partition, so the top drives
# them from registers beside the pins and takes 25% of the period, leaving the rest to the
# partition's buffer trees.
set control_share 0.25
set core_controls [get_ports {rst_n scan_en}]
set_input_delay {*}$core_outside -max [expr {$control_share * $core_period}] $core_controls
set_input_delay {*}$core_outside -min $input_min $core_controls

# adc reset
set adc_reset [get_ports adc_rst_n]
if {$adc_reset_asynchronous} {
  # adc_rst_n clears the reset synchronizers of the write and read sides at once and enters the
  # status synchronizer. The read side's clear reaches the read pointer, READING and the write
  # pointer's synchronizer, and through them the level, pair and status registers that only rst_n
  # clears. The top drives the pin from a CORE_CLK register, so the flat functional timing over both
  # levels times that path through the clears. Here the pin is bounded into the synchronizers, and
  # hold is not checked.
  set_max_delay 6.0 -ignore_clock_latency -from $adc_reset
  set_false_path -hold -from $adc_reset
} else {
  # In capture the top drives adc_rst_n from rst_n, which the tester changes in its window, so
  # it takes rst_n's budget and its recovery and removal are timed.
  set_input_delay {*}$core_outside -max [expr {$control_share * $core_period}] $adc_reset
  set_input_delay {*}$core_outside -min $input_min $adc_reset
}
