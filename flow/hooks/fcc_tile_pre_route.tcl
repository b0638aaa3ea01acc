# Wire capacitance of the global route's estimate

# The route stage repairs on the global route's parasitics, which read
# light against the routed extraction. On the R49 route database a fresh
# global route gave -23 ps of setup where extraction gave -111 ps, and the
# nets of the worst paths carried 24 to 32% more capacitance once routed,
# at about the same resistance (R59). The signal layers' capacitance is
# raised by that share here, so that repair works on the routed figures.
set cap_scale 1.25
foreach name {M2 M3 M4 M5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set capacitance [sta::capacitance_sta_ui [est::layer_capacitance $layer [sta::cmd_scene]]]
  set_layer_rc -layer $name -capacitance [expr {$capacitance * 1e-6 * $cap_scale}]
}
