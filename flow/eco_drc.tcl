# ECO stage of the top: setup and hold repair by Vt swaps alone, then
# the nets that the router left in violation are routed again, and the
# database passes on with the stage's timing reports on extracted
# parasitics.
#
# Detailed routing keeps the wires that the other nets already have, as
# long as their guides stay in the database (the route stage saves them),
# so only the destroyed nets are laid again. On the tile's R32 route one
# short against a stage macro took 12 minutes on four threads this way, and
# every other net's wires came out unchanged.
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports

source flow/platform.tcl
read_db $out/route.odb
source flow/settings.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Setup and hold repair by threshold voltage alone (flow/eco_vt.tcl). A
# cell of another Vt has the same outline and pins, so the routed wires
# stay as they are and no net needs routing again. Flops keep their Vt
# (flow/settings.tcl). repair_timing -sequence vt_swap did this until it
# stopped on a signal 11, on the tile's R46 route and then on the top's
# first route on the new outline. The route stage's parasitics are read
# rather than extracted here, since extraction drops the router's patches
# from the database that this stage writes.
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/route.spef
}
write_paths $reports/eco_before
source flow/eco_vt.tcl
set vt_figures [vt_eco::repair [expr {$::env(ECO_SETUP_MARGIN_NS) * 1000.0}] \
                  [expr {$::env(ECO_HOLD_MARGIN_NS) * 1000.0}] 6]
set swapped [expr {[dict get $vt_figures vt_setup_swaps] + [dict get $vt_figures vt_hold_swaps]}]
puts "eco: $swapped cells changed Vt"

# Nets named in the router's violations
set block [ord::get_db_block]
set names {}
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
}
set names [lsort -unique $names]

set violations 0
if {[llength $names] > 0} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the routed database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: routing [llength $names] nets again: [join $names {, }]"
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  set channel [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

# Written before extraction, which drops the router's patches. Written
# after it, the tile's final database lost them: 13,445 M2 minimum-area
# and 11,774 V1 enclosure misses at sign-off.
write_db $out/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/eco.spef
}

write_paths $reports/eco
write_stage_report $reports/eco.txt $start [list {*}$vt_figures rerouted_nets [llength $names] \
  drc_violations $violations]
