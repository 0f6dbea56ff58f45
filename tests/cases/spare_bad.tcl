read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# SPARE_BAD is group:NN, to remove a whole group with its tie nets, or floating:INST/PIN
# The spares are dont_touch, which forbids the edit, so it is cleared for the edit and set again.
lassign [split $::env(SPARE_BAD) :] fault target
switch -- $fault {
  group {
    set prefix [format spare_%02d [scan $target %d]]
    set removed 0
    set insts {}
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend insts $inst
      }
    }
    foreach net [$block getNets] {
      if {[string match ${prefix}_* [$net getName]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
    foreach inst $insts {
      odb::dbInst_destroy $inst
      incr removed
    }
    puts "spare_bad: $removed cells of $prefix removed"
  }
  floating {
    lassign [split $target /] inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    puts "spare_bad: $inst_name/$pin taken off [$net getName]"
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  default {
    error "spare_bad: unknown fault $fault"
  }
}
write_db $::env(OUT_ODB)
