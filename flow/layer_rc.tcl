# Layer resistance and capacitance of the global route's estimate, scaled
# to the level's routed extraction. LAYER_RC_SCALE holds a factor for the
# resistance and one for the capacitance of every routing layer from M2
# up; empty leaves the kit's figures. scripts/rc_calibration.tcl and
# scripts/rc_calibration.py measure the factors on a routed database.
if {[info exists ::env(LAYER_RC_SCALE)] && $::env(LAYER_RC_SCALE) ne ""} {
  lassign $::env(LAYER_RC_SCALE) r_scale c_scale
  set tech [ord::get_db_tech]
  foreach corner [sta::scenes] {
    foreach layer [$tech getLayers] {
      if {[$layer getRoutingLevel] >= 2} {
        set r [est::layer_resistance $layer $corner]
        set c [est::layer_capacitance $layer $corner]
        est::set_layer_rc_cmd $layer $corner [expr {$r * $r_scale}] [expr {$c * $c_scale}]
      }
    }
  }
  puts [format "layer_rc: routing layers scaled by %s (resistance) and %s (capacitance)" $r_scale $c_scale]
}
