# one corner and one mode per session, so that no view of another corner leaks into the clocks
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}} $corner]

# libraries of the corner
read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $suffix 0].lib
read_liberty $platform/lib/sg13g2_io_${corner}_[lindex $suffix 1].lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/${macro}_${corner}_[lindex $suffix 2].lib
}

# both levels' netlists, the partition once for all its copies
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bpm_chip

set ::clock_tree_built 1
set sdc_mode [expr {$mode eq "restart" ? "func" : $mode}]
read_sdc $::env(PROJECT)/constraints/bpm_chip_${sdc_mode}.sdc
set_propagated_clock [all_clocks]

# The functional mode holds scan_en at 0, as the board ties it in normal operation. Sign-off
# times scan_en into the partitions against their timing views. Only the tester changes it,
# in the window that the capture mode times.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# In capture the tester may pulse rst_n, and a clear then reaches the data of registers that
# capture in the same cycle, so paths through clears are timed as well. The session restart
# does the same in the functional mode for the ADC restart alone, because there the other
# clears come from rst_n, which asserts the whole chip at once.
if {$mode in {capture restart}} {
  set ::sta_preset_clear_arcs_enabled 1
}

read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == $::env(BLOCK_NAME)" *]
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
}

# ADC restart through the read side's clears
# Every path from adc_enable through a read reset synchronizer's output, to any endpoint.
if {$mode eq "restart"} {
  set restart_from [get_pins -of_objects [get_cells u_core.adc_enable*] -filter "is_register_clock == 1"]
  set restart_through [get_pins -of_objects [get_cells u_electrode*/u_read_reset.stage2*] -filter "direction == output"]
  set restart [open $out/restart_${corner}.txt w]
  puts $restart "launch_registers [llength $restart_from]"
  puts $restart "synchronizer_outputs [llength $restart_through]"
  foreach {name delay} {setup max hold min} {
    set paths [find_timing_paths -from $restart_from -through $restart_through -path_delay $delay \
      -group_path_count 10000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $restart "${name}_endpoints [llength $paths]"
    if {$worst ne ""} {
      puts $restart "${name}_wns [format %.3f $worst]"
    }
  }
  close $restart
  set restart_paths $out/restart_paths_${corner}.rpt
  report_checks -from $restart_from -through $restart_through -path_delay max -group_path_count 5 \
    -fields {slew cap} -digits 3 > $restart_paths
  report_checks -from $restart_from -through $restart_through -path_delay min -group_path_count 5 \
    -fields {slew cap} -digits 3 >> $restart_paths
  exit 0
}

# summary
set summary [open $out/timing_${mode}_${corner}.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "partition_copies [llength $copies]"
puts $summary "setup_wns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns [format %.3f [sta::worst_slack -min]]"
puts $summary "hold_tns [format %.3f [sta::total_negative_slack -min]]"
close $summary

set paths $out/paths_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 >> $paths

# test clock multiplexers in capture
# Mean clock arrival of each former domain's registers against the core's, and the worst
# setup slack of the paths between the two clock edges, for the closure record.
if {$mode eq "capture"} {
  set groups {
    sck {u_core.u_spi.*}
    out {u_core.u_transmitter.beat* u_core.u_transmitter.res_d* u_core.u_transmitter.res_frame*}
    adc {u_electrode*/u_capture.*}
  }
  set domain_pins {}
  foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_sequential]} continue
        lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
      }
    }
    dict set domain_pins $name $pins
  }
  set core_pins {}
  set taken [dict create]
  foreach {name pins} $domain_pins {
    foreach pin $pins {
      dict set taken [get_full_name $pin] 1
    }
  }
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {![dict exists $taken [get_full_name $pin]]} {
      lappend core_pins $pin
    }
  }
  # A falling-edge register's clock pin rises half a period late, which is not latency.
  set half_period [expr {[get_property [get_clocks CORE_CLK] period] / 2.0}]
  proc ::mean_rise {pins half_period} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        if {$value > $half_period} {
          set value [expr {$value - $half_period}]
        }
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    return [expr {$count ? $sum / $count : "none"}]
  }
  set core_mean [::mean_rise $core_pins $half_period]
  puts [format "capture %s: core registers %d at %.3f ns" $corner [llength $core_pins] $core_mean]
  foreach {name pins} $domain_pins {
    set mean [::mean_rise $pins $half_period]
    if {$mean eq "none"} {
      puts "capture $corner: $name registers have no clock arrival"
      continue
    }
    puts [format "capture %s: %s registers %d at %.3f ns, %+.3f ns against the core" $corner $name [llength $pins] $mean [expr {$mean - $core_mean}]]
  }
  foreach {label edge} {"falling to rising edge" -fall_from "rising to falling edge" -fall_to} {
    set paths [find_timing_paths -path_delay max {*}[list $edge [get_clocks CORE_CLK]] -group_path_count 1]
    foreach path $paths {
      puts [format "capture %s: %s, worst setup slack %.3f ns at %s" $corner $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# the clock schedule is read in the functional mode alone
if {$mode ne "func"} {
  exit 0
}

# clock arrival and slack each side of every register and memory clock pin
proc ::worst {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "" : [format %.3f $worst]}]
}

# The latency of a pin is the earlier of its rise and fall arrivals, which is the one caused
# by the clock's rising edge whether or not the tree inverts it.
set csv [open $out/arrivals_${corner}.csv w]
puts $csv "pin,kind,clock,arrival,setup_in,setup_out,hold_in,hold_out"
foreach clock_pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  set arrivals {}
  foreach edge {rise fall} {
    set value [get_property $clock_pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend arrivals $value
    }
  }
  if {![llength $clocks] || ![llength $arrivals]} {
    puts $csv "[get_full_name $clock_pin],unclocked,,,,,,"
    continue
  }
  set inst [get_cells -of_objects $clock_pin]
  set kind [expr {[string match RM_IHPSG13_* [get_property $inst ref_name]] ? "sram" : "register"}]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  puts $csv [join [list [get_full_name $clock_pin] $kind [join $clocks " "] \
    [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
    [::worst $inputs slack_max] [::worst $outputs slack_max] \
    [::worst $inputs slack_min] [::worst $outputs slack_min]] ,]
}
close $csv
