# TopMetal2 space beside a wide line, as the kit's rule table states rule TM2.bR: at least 5.0 um
# between a TopMetal2 line wider than 5.0 um and any other TopMetal2 shape, where their parallel
# run is more than 50.0 um. The kit's own deck compares TopMetal2 with its wide part by a
# separation check, which in this KLayout reports no pair of which one shape holds the other, and
# so nothing beside two wide lines. This deck measures the space of TopMetal2 to itself and keeps
# the gaps that touch a part wider than 5 um.
#
# klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd topcell=CELL -rd report=LYRDB [-rd threads=N]

source($input, $topcell)
report("TopMetal2 space beside a wide line (TM2.bR as the rule table states it)", $report)
threads(($threads || 4).to_i)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
gaps = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
gaps.polygons(0.001.um).interacting(wide).output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um: 5.0 um")
