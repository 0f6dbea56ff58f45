# A register that placement leaves far from the rest of its gate's group gets a long branch of
# its own behind the gate, which the tree builder does not balance. Each gated register farther
# than GATED_REGISTER_REACH from every other register of its group is moved beside the nearest
# of them before the tree is built.
source $::env(PROJECT)/flow/bpm_chip/gate_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(GATED_REGISTER_REACH) * $dbu)}]

set moved 0
foreach {gate pins} [::gate_groups $block] {
  set registers [lmap iterm $pins {$iterm getInst}]
  if {[llength $registers] < 2} continue
  foreach register $registers {
    lassign [$register getLocation] x y
    set nearest ""
    set distance 1e12
    foreach other $registers {
      if {$other eq $register} continue
      lassign [$other getLocation] ox oy
      set span [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$span < $distance} {
        set distance $span
        set nearest $other
      }
    }
    if {$distance <= $reach} continue
    lassign [$nearest getLocation] nx ny
    $register setLocation $nx $ny
    puts "gated_registers: [$register getName] moved [format %.0f [expr {$distance / double($dbu)}]] um, beside [$nearest getName] behind [$gate getName]"
    incr moved
  }
}
puts "gated_registers: $moved registers moved to their gate's group"

if {$moved} {
  detailed_placement
}
