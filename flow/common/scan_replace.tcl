# Swaps every flip-flop for its scan twin before the grid is built. The scan enable goes to
# scan_en. Until the chains are stitched after global placement, each scan data pin reads its
# own flop's output, so shift paths already exist for hold repair.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# At a top with a pad ring the enable is the net on the pad's core-side pin (SCAN_ENABLE_PIN,
# instance/pin), because the port's own net ends at the pad.
if {[info exists ::env(SCAN_ENABLE_PIN)] && $::env(SCAN_ENABLE_PIN) ne ""} {
  lassign [split $::env(SCAN_ENABLE_PIN) /] enable_inst enable_pin
  set scan_enable [[[$block findInst $enable_inst] findITerm $enable_pin] getNet]
} else {
  set scan_enable [[$block findBTerm scan_en] getNet]
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$twin findITerm SCD] connect [dict get $connections Q]
  } else {
    [$twin findITerm SCD] connect [dict get $connections D]
  }
  incr swapped
}
puts "scan_replace: $swapped flip-flops swapped for scan flip-flops"
