if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# via resistance a cut
# The platform's figures leave the extractor next to no via resistance. These are the kit's
# typical figures (9 ohm on Via1 to Via4, 2.2 on TopVia1, 1.1 on TopVia2) about doubled for the
# slow corner, as sign-off extracts, so that repair sees the delays that sign-off times.
# set_layer_rc takes kilohms for the estimates, the extractor reads ohms from the layer.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
