# Global route, repair on its parasitics, detailed route
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)

source flow/platform.tcl
read_db $out/cts.odb
source flow/settings.tcl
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

# The router also writes its violations every fourth pass
# (route_drc.rpt-N.rpt), so that a run that does not converge shows where.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter $::env(DRT_END_ITERATION) -save_guide_updates -verbose 1

# ASAP7 has no antenna rules and no diode cell, so this finds nothing to
# repair; it is run so that a kit that has them is checked.
check_antennas -report_file $reports/route_antennas.txt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

# Written before extraction, which drops the router's patches.
write_db $out/route.odb

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $out/route.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/route.spef
}
write_paths $reports/route
write_stage_report $reports/route.txt $start [list drc_violations $violations incremental_congestion $incremental_congestion \
  latency_target_ps $::env(LATENCY_TARGET_PS)]
