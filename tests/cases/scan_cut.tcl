# one scan flip-flop of the partition shifts its own output, which cuts its chain
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  error "scan_cut: no scan flip-flop in [$block getName]"
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect [[$flop findITerm Q] getNet]
puts "scan_cut: [$flop getName] shifts its own output"
