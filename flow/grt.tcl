# Global route and repair on its parasitics. The database keeps the
# guides, which the detailed-routing stage (flow/route.tcl) follows.
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)

source flow/platform.tcl
read_db $out/cts.odb
source flow/settings.tcl
source flow/layer_rc.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The clock stays on M4 and up, as the tree's wire model assumed.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extra global-route options of the level (GR_ARGS). A level that routes
# every net again after its repair (ROUTE_REROUTE full) passes them to that
# route only, whose guides detailed routing follows, and repairs on a plain
# first route. The repair's routes of changed nets keep the first route's
# options, and with -resistance_aware they stopped the tile's stage in
# repair_design (R46) and, on its fanout-limited placement, in setup
# repair (GRT-0183, heap underflow in the 3D maze, R72). On that
# placement the plain route read -162 ps of setup against -100 ps with
# the option, and setup repair on it ran through to +10 ps (trial).
set gr_args $::env(GR_ARGS)
set first_args $gr_args
if {$::env(ROUTE_REROUTE) eq "full"} {
  set first_args {}
}

# Layer adjustments, as pairs of layer and share of tracks held back
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[file exists flow/hooks/${level}_pre_route.tcl]} {
  source flow/hooks/${level}_pre_route.tcl
}

# Global routing stops the stage while more overflow is left than the
# level allows (GR_OVERFLOW_LIMIT, 0 unless a level states why), so that
# detailed routing never starts on a congested guide.
utl::teeFileBegin $reports/route_global.txt
global_route -allow_congestion {*}$first_args -congestion_report_file $reports/route_congestion.rpt -verbose
utl::teeFileEnd
set channel [open $reports/route_global.txt]
set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} [read $channel]] end]
close $channel
if {$overflow eq "" || $overflow > $::env(GR_OVERFLOW_LIMIT)} {
  write_db $out/route_failed.odb
  error "global routing left $overflow overflow, over the limit of $::env(GR_OVERFLOW_LIMIT)"
}
estimate_parasitics -global_routing
write_stage_report $reports/route_global_timing.txt $start

# The insertion delay is not tuned again here: the two estimates can't be
# mixed in one session (EST-0104), and a second global route left nets
# without routes (EST-0026). The routed latency is reported against the
# target.

# Repair, and reroute what it changed, where the level asks for it
# (ROUTE_REPAIR). The tile's incremental route stopped in repair_design
# after a resistance-aware first route (GRT-0183), so it repairs on the
# first route's parasitics and then routes every net again
# (ROUTE_REROUTE full), held to the same overflow limit.
set incremental_congestion 0
if {$::env(ROUTE_REPAIR)} {
  set incremental [expr {$::env(ROUTE_REROUTE) eq "incremental"}]
  if {$incremental} {
    global_route -start_incremental
  }
  # The margins are set in ns and repair_timing reads them in the
  # constraints' unit (ps).
  # Margins of the level for repair_design (REPAIR_DESIGN_ARGS)
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)

  repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_NS) * 1000.0}] -repair_tns 100
  repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_NS) * 1000.0}] -setup_margin 0
  detailed_placement
  check_placement
  if {$incremental} {
    # The incremental route after repair may end with a few congested edges
    # that the detailed router clears (the top's did, in 7 passes). It is
    # allowed here; the congestion warning is counted into the stage report
    # and the router's violations decide.
    utl::teeFileBegin $reports/route_incremental.txt
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
    utl::teeFileEnd
    set channel [open $reports/route_incremental.txt]
    set incremental_congestion [regexp -all -line {GRT-0115} [read $channel]]
    close $channel
  } else {
    utl::teeFileBegin $reports/route_reroute.txt
    global_route -allow_congestion {*}$gr_args -congestion_report_file $reports/route_congestion_repair.rpt -verbose
    utl::teeFileEnd
    set channel [open $reports/route_reroute.txt]
    set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} [read $channel]] end]
    close $channel
    if {$overflow eq "" || $overflow > $::env(GR_OVERFLOW_LIMIT)} {
      write_db $out/route_failed.odb
      error "global routing after repair left $overflow overflow, over the limit of $::env(GR_OVERFLOW_LIMIT)"
    }
  }
}
estimate_parasitics -global_routing
write_paths $reports/route_global
write_stage_report $reports/route_repaired.txt $start

# Detailed routing starts only with setup nearly met at the slow corner.
set setup_wns [expr {[sta::worst_slack -max -corner slow] / 1000.0}]
if {$setup_wns < $::env(ROUTE_WNS_LIMIT_NS)} {
  write_db $out/route_failed.odb
  error [format "setup WNS %.3f ns after global route is below %.3f ns" $setup_wns $::env(ROUTE_WNS_LIMIT_NS)]
}

# Congested edges left by the incremental route, for the routing stage's report
set channel [open $reports/grt_incremental_congestion.txt w]
puts $channel $incremental_congestion
close $channel
write_db $out/grt.odb
