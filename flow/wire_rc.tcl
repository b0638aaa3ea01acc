# Signal wire of the placement estimate, scaled to the level's routed
# extraction. WIRE_RC_SCALE holds a factor for the resistance and one for
# the capacitance of the kit's signal wire; empty leaves the kit's figures.
# The clock wire keeps its own model (the clock tree stage sets it).
if {[info exists ::env(WIRE_RC_SCALE)] && $::env(WIRE_RC_SCALE) ne ""} {
  lassign $::env(WIRE_RC_SCALE) r_scale c_scale
  foreach corner [sta::scenes] {
    set r [expr {[sta::resistance_sta_ui [est::wire_signal_resistance $corner]] * 1e-6 * $r_scale}]
    set c [expr {[sta::capacitance_sta_ui [est::wire_signal_capacitance $corner]] * 1e-6 * $c_scale}]
    set_wire_rc -signal -corner $corner -resistance $r -capacitance $c
  }
  puts [format "wire_rc: signal wire scaled by %s (resistance) and %s (capacitance)" $r_scale $c_scale]
}
