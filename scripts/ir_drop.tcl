# static IR drop of each rail of one level, typical corner first so that its supply is taken
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/layer_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach {net pad} $::env(RAILS) {
  set options {}
  if {$pad eq "straps"} {
    # a partition is fed at its top straps, which are its supply pins
    lappend options -source_type STRAPS
  } else {
    # the top is fed at the core-side edge of its supply pads
    set sources $::env(OUT_DIR)/$net.vsrc
    set vsrc [open $sources w]
    set volts [expr {$net eq "VSS" ? 0.0 : $::env(SUPPLY_VOLTAGE)}]
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $pad} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
      set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $side {
        0 { set x [expr {[$box xMax] / double($dbu) - 5.0}] }
        1 { set x [expr {[$box xMin] / double($dbu) + 5.0}] }
        2 { set y [expr {[$box yMax] / double($dbu) - 5.0}] }
        3 { set y [expr {[$box yMin] / double($dbu) + 5.0}] }
      }
      puts $vsrc [format "%.2f, %.2f, 70, %.3f" $x $y $volts]
      incr count
    }
    close $vsrc
    if {$count == 0} {
      error "ir_drop: no $pad pad feeds $net"
    }
    lappend options -vsrc $sources
  }
  analyze_power_grid -net $net {*}$options -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}
