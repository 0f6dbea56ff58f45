read_db $::env(BASE_ODB)
set block [ord::get_db_block]

proc csv_rows {path} {
  set rows {}
  set header {}
  set f [open $path]
  while {[gets $f line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $f
  return $rows
}

global_route -start_incremental

set moved 0
foreach row [csv_rows $::env(PATCH_TABLE)] {
  set name [dict get $row instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: row [dict get $row row]: no instance $name"
  }
  if {[[$inst getMaster] getName] ne [dict get $row cell]} {
    error "eco: row [dict get $row row]: $name is a [[$inst getMaster] getName], not [dict get $row cell]"
  }
  set iterm [$inst findITerm [dict get $row pin]]
  if {$iterm eq "NULL"} {
    error "eco: row [dict get $row row]: $name has no pin [dict get $row pin]"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name ne [dict get $row was]} {
    error "eco: row [dict get $row row]: $name/[dict get $row pin] is on $old_name, the table says [dict get $row was]"
  }
  set net [$block findNet [dict get $row net]]
  if {$net eq "NULL"} {
    if {![string match eco_* [dict get $row net]]} {
      error "eco: row [dict get $row row]: no net [dict get $row net]"
    }
    set net [odb::dbNet_create $block [dict get $row net]]
    $net setSigType SIGNAL
  }
  # the spares are dont_touch from their insertion on, and stay so once wired
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  # so are their tie nets; each net keeps its mark
  set held_nets {}
  foreach n [list $old $net] {
    if {$n ne "NULL"} {
      lappend held_nets $n [$n isDoNotTouch]
      $n setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  foreach {n mark} $held_nets {
    $n setDoNotTouch $mark
  }
  incr moved
}
puts "eco: $moved pins moved"

# every touched net loses its wires and is routed again
set touched {}
set f [open $::env(TOUCHED)]
while {[gets $f name] >= 0} {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $net
}
close $f
puts "eco: [llength $touched] nets to route"

# held wires
# The detailed router moves sound wires of other nets to make way, so every other routed net is
# held as a special net for the route: its wire is detached and its shapes stand as special
# wires, which the router leaves in place. Each wire goes back unchanged after the route.
set held {}
set touched_names [lmap net $touched {$net getName}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched_names [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire $swire
}
puts "eco: [expr {[llength $held] / 3}] routed nets held"

# metal fill
# The kit keeps Metal2 and Metal3 fill 0.42 um from wires (M2Fil.c, M3Fil.c), and the router
# sees the database's fill not at all, so each fill shape on a layer the route may use stands in
# as an obstruction, widened by the difference to the layer's own spacing.
set fill_spacing [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set fill_blocks {}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {[lsearch -exact {Metal1 Metal2 Metal3} [$layer getName]] < 0} continue
  set margin [expr {max(0, $fill_spacing - [$layer getSpacing])}]
  set box [$fill getRect]
  lappend fill_blocks [odb::dbObstruction_create $block $layer \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
puts "eco: [llength $fill_blocks] fill shapes held"

source $::env(ECO_ROUTE_HOOK)

foreach obstruction $fill_blocks {
  odb::dbObstruction_destroy $obstruction
}

foreach {net wire swire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

write_db $::env(ECO_ODB)
