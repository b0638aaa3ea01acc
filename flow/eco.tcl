# Timing ECO on the routed database: one repair round on extracted
# parasitics, then only the changed nets are routed again.
#
# The round repairs hold at the fast corner with ECO_HOLD_MARGIN_NS and
# setup at the slow one with ECO_SETUP_MARGIN_NS. Cells that the repair
# leaves alone are LOCKED around legalization, so only new and resized
# cells move. Global routing then gives the changed nets new guides and
# keeps the others'. Detailed routing here does not keep the wires that a
# net already has: with only the changed nets' wires destroyed, the
# allocator's first pass reached 585,569 violations on wires laid over
# the old ones. So every signal and clock wire is destroyed and detailed
# routing lays them all again along the guides. When the repair changes
# nothing, the routed database passes on unchanged.
#
# A level whose route stage routes every net again after its repair
# (ROUTE_REROUTE full) does the same here: the repair works on the extracted
# parasitics alone, and the new guides come from a full global route with
# the route stage's options (GR_ARGS), held to its overflow limit. On the
# tile's R46 route, the incremental route took 2 h 20 min single-threaded
# and stopped with GRT-0232 (R48), and a plain full route without
# -resistance_aware laid the clock tree with 113 ps of skew (trial).
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports

source flow/platform.tcl
read_db $out/route.odb
source flow/settings.tcl
source flow/stage_report.tcl
source flow/eco_repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The incremental routes take no extra options: with -resistance_aware the
# tile's incremental route stopped in repair (GRT-0183).
set full_reroute [expr {$::env(ROUTE_REROUTE) eq "full"}]
set gr_args {}

proc extract {out name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/$name.spef
  }
}

extract $out eco_before
write_paths $reports/eco_before
write_stage_report $reports/eco_before.txt $start

# With ECO_REPAIR 0 the routed database passes on as it is, with its
# extraction, so that the later stages and the top can be built on the
# route stage's result while the repair runs elsewhere. It is copied, since
# the extraction above has dropped the router's patches from the database
# in memory: R82's tile, written from it, lost 14,325 M2 minimum-area
# patches and read 10,405 V1 enclosure misses at sign-off.
if {!$::env(ECO_REPAIR)} {
  file copy -force $out/route.odb $out/eco.odb
  file copy -force $out/eco_before.spef $out/eco.spef
  write_paths $reports/eco
  write_stage_report $reports/eco.txt $start
  exit
}

set block [ord::get_db_block]
set before [snapshot $block]

if {!$full_reroute} {
  global_route -start_incremental {*}$gr_args
}

# Electrical repair first where the level asks for it (ECO_REPAIR_DESIGN).
# On the tile's R46 route, long nets of the placement's buffer trees
# extracted up to 584 ps of slew where the global route's estimate had met
# the 320 ps limit.
# Its margins are the level's ECO_REPAIR_DESIGN_ARGS, or the route stage's.
# A fresh global route of the same R46 netlist read 89 slew misses (up to
# 840 ps) where the route stage's second route had read none, so the
# guides of a full reroute move slews by more than the route stage's 20%.
if {$::env(ECO_REPAIR_DESIGN)} {
  if {[info exists ::env(ECO_REPAIR_DESIGN_ARGS)] && $::env(ECO_REPAIR_DESIGN_ARGS) ne ""} {
    repair_design {*}$::env(ECO_REPAIR_DESIGN_ARGS)
  } else {
    repair_design {*}$::env(REPAIR_DESIGN_ARGS)
  }
}

# The constraints are in ps, and repair_timing takes its margins in the
# constraints' unit, so the margins in ns are scaled here.
set hold_margin [expr {$::env(ECO_HOLD_MARGIN_NS) * 1000.0}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN_NS) * 1000.0}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set macro_buffers [buffer_macro_hold_pins $block [expr {$::env(ECO_MACRO_HOLD_MARGIN_NS) * 1000.0}]]
puts "eco: $macro_buffers hold buffers at register-file pins"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Legalize the new, resized and moved cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set removed 0
dict for {name figures} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] new, resized or moved cells, $removed removed, [dict size $nets] nets on them"

set violations 0
if {[llength $changed] > 0 || $removed > 0} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy $wire
    }
  }
  if {$full_reroute} {
    utl::teeFileBegin $reports/eco_global.txt
    global_route -allow_congestion {*}$::env(GR_ARGS) -congestion_report_file $reports/eco_congestion.rpt -verbose
    utl::teeFileEnd
    set channel [open $reports/eco_global.txt]
    set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} [read $channel]] end]
    close $channel
    if {$overflow eq "" || $overflow > $::env(GR_OVERFLOW_LIMIT)} {
      write_db $out/eco_failed.odb
      error "global routing in the ECO left $overflow overflow, over the limit of $::env(GR_OVERFLOW_LIMIT)"
    }
    # The guides' estimate, to set beside the extraction below
    estimate_parasitics -global_routing
    write_stage_report $reports/eco_global_timing.txt $start
  } else {
    global_route -end_incremental {*}$gr_args -congestion_report_file $reports/eco_congestion.rpt
  }
  detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) -save_guide_updates -verbose 1
  if {[file exists $reports/eco_drc.rpt]} {
    set channel [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
} elseif {!$full_reroute} {
  global_route -end_incremental {*}$gr_args
}

write_db $out/eco.odb
extract $out eco
write_paths $reports/eco
write_stage_report $reports/eco.txt $start [list changed_cells [llength $changed] removed_cells $removed \
  macro_hold_buffers $macro_buffers \
  changed_nets [dict size $nets] drc_violations $violations]
