# one clock gate's test pin on test_mode alone, as release 1.2 built every gate
set block [ord::get_db_block]
set pattern [expr {[info exists ::env(TIED_GATE)] && $::env(TIED_GATE) ne "" ? $::env(TIED_GATE) : "*"}]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $pattern [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  error "gate_test_tied: no clock gate matches $pattern in [$block getName]"
}

# the chip takes test_mode from its pad, the partition from its port
set pad [$block findInst pad_test_mode]
if {$pad ne "NULL"} {
  set test_mode [[$pad findITerm p2c] getNet]
} else {
  set test_mode [[$block findBTerm test_mode] getNet]
}

set gate [$block findInst [lindex [lsort $gates] [expr {[llength $gates] / 2}]]]
set test_pin [$gate findITerm SCE]
$test_pin disconnect
$test_pin connect $test_mode
puts "gate_test_tied: [$gate getName] takes test_mode on SCE"
