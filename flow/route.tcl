# Detailed routing on the global-route stage's guides
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)

source flow/platform.tcl
read_db $out/grt.odb
source flow/settings.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set channel [open $reports/grt_incremental_congestion.txt]
set incremental_congestion [string trim [read $channel]]
close $channel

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
