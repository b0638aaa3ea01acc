# Repair at the slow corner and legal placement
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports

source flow/platform.tcl
read_db $out/scan.odb
source flow/settings.tcl
source flow/wire_rc.tcl
source flow/report.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
estimate_parasitics -placement

# Electrical repair, with the level's fanout and wire limits
set repair_args {}
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
if {$::env(MAX_WIRE_LENGTH_UM) ne ""} {
  lappend repair_args -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
}
repair_design {*}$repair_args

# Setup repair against the slow corner. The margins are set in ns and
# repair_timing reads them in the constraints' unit (ps).
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_NS) * 1000.0}] -repair_tns 100

# Legalizing moves cells off their repaired spots, so setup is repaired a
# second time on the legal placement and the new cells legalized after.
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_NS) * 1000.0}] -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing at the slow corner for setup and at the fast corner for hold
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/place_hold.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set slvt [report_cells $reports/place_cells.txt]

# utilization: cells, taps and macros over the core
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $units / $units}]
}


set channel [open $reports/place.txt w]
puts $channel [format "setup_wns_ns %.3f" [expr {$setup_wns / 1000.0}]]
puts $channel [format "setup_tns_ns %.3f" [expr {$setup_tns / 1000.0}]]
puts $channel [format "hold_wns_ns %.3f" [expr {$hold_wns / 1000.0}]]
puts $channel [format "slvt_share %.3f" $slvt]
puts $channel [format "utilization %.3f" [expr {$used / $core_area}]]
puts $channel [format "run_time_s %d" [expr {[clock seconds] - $start}]]
close $channel

# The requirements allow SLVT in at most 35% of the cells.
if {$slvt > $::env(SLVT_LIMIT)} {
  error [format "SLVT share %.3f is over the limit of %.2f" $slvt $::env(SLVT_LIMIT)]
}
write_db $out/place.odb
write_def $out/place.def

# congestion estimate from a global route, after the database is written
utl::teeFileBegin $reports/place_congestion.txt
global_route -allow_congestion -verbose -congestion_iterations 5 -congestion_report_file $reports/place_congestion.rpt
utl::teeFileEnd
