# Correlation of the global route's parasitic estimate with the extraction
# of the same level's routed database: per-net wire capacitance and the
# setup slack of every register endpoint, at the slow corner.
#
#   MODE=extracted  reads route.odb and route.spef
#   MODE=global     reads grt.odb (the same netlist), routes it globally
#                   with the level's settings and estimates parasitics once
#                   for each pair of factors in RC_SCALES ("r c r c ..."),
#                   which multiply the kit's layer resistance and capacitance
#
# Output: RESULT, one line per net (net NAME LENGTH_UM CAP_FF...) and per
# endpoint (end PIN SLACK_PS...), one column for each estimate.
# Run: openroad -exit -no_init scripts/rc_calibration.tcl with LEVEL,
# OUT_DIR, SDC, TOP_LAYER, LAYER_ADJUSTMENTS, GR_ARGS, MODE, RC_SCALES,
# RESULT and NUM_THREADS set; scripts/rc_calibration.py compares two results.
set out $::env(OUT_DIR)
set top_layer $::env(TOP_LAYER)
source flow/platform.tcl
if {$::env(MODE) eq "extracted"} {
  read_db $out/route.odb
} else {
  read_db $out/grt.odb
}
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [lindex [sta::scenes] 0]

# Signal nets of two or more pins and their pin box (half perimeter)
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  lappend nets [list [$net getName] [expr {([$box dx] + [$box dy]) / double($dbu)}]]
}
# Register data endpoints
set ends {}
foreach pin [all_registers -data_pins] {
  lappend ends [get_full_name $pin]
}

proc sample {nets ends scene} {
  set caps {}
  foreach item $nets {
    set net [sta::find_net [lindex $item 0]]
    if {$net eq "NULL" || $net eq ""} {
      lappend caps NA
      continue
    }
    lappend caps [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
  set slacks {}
  foreach name $ends {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq "INF"} {
      lappend slacks NA
    } else {
      lappend slacks [format %.1f $slack]
    }
  }
  return [list $caps $slacks]
}

set columns {}
set labels {}
if {$::env(MODE) eq "extracted"} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/route.spef
  }
  lappend columns [sample $nets $ends $scene]
  lappend labels extracted
} else {
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion {*}$::env(GR_ARGS)
  set tech [ord::get_db_tech]
  set kit [dict create]
  foreach corner [sta::scenes] {
    foreach layer [$tech getLayers] {
      if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        set name [$layer getName]
        dict set kit $corner $name [list [est::layer_resistance $layer $corner] [est::layer_capacitance $layer $corner]]
      }
    }
  }
  foreach {r_scale c_scale} $::env(RC_SCALES) {
    foreach corner [sta::scenes] {
      dict for {name rc} [dict get $kit $corner] {
        lassign $rc r c
        est::set_layer_rc_cmd [$tech findLayer $name] $corner [expr {$r * $r_scale}] [expr {$c * $c_scale}]
      }
    }
    estimate_parasitics -global_routing
    lappend columns [sample $nets $ends $scene]
    lappend labels "r${r_scale}_c${c_scale}"
  }
}

set channel [open $::env(RESULT) w]
puts $channel "# columns: [join $labels { }]"
set index 0
foreach item $nets {
  set row [list net {*}$item]
  foreach column $columns {
    lappend row [lindex [lindex $column 0] $index]
  }
  puts $channel [join $row { }]
  incr index
}
set index 0
foreach name $ends {
  set row [list end $name]
  foreach column $columns {
    lappend row [lindex [lindex $column 1] $index]
  }
  puts $channel [join $row { }]
  incr index
}
close $channel
