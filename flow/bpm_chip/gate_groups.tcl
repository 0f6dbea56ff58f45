# clock gates of the top and the register clock pins behind each, through the tree's buffers
# and inverters
proc ::gate_group_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[::gate_group_pins [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# gate, then its register clock pins, for every gate cell of CLOCK_GATE_CELLS
proc ::gate_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    lappend groups $inst [::gate_group_pins $net]
  }
  return $groups
}
