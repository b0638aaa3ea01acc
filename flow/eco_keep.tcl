# Timing ECO that keeps the routed wires: one repair round on the route
# stage's extraction, then only the nets whose pins changed or moved are
# opened and routed globally. The database with those nets open
# (eco_open.odb) goes to flow/eco_route.sh, which routes it in detailed
# routing rounds, each in a session of its own.
#
# The tile's full reroute after its repair did not settle (R85: 698
# violations after 17 passes, then 3,955), while its route stage's own
# wires, routed on, did (R85c). So this ECO takes the route stage's SPEF
# instead of extracting here, since extraction drops the router's patches
# from the database in memory, and detailed routing then starts from the
# routed wires with only the changed nets open.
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
# The changed nets are routed globally around the kept wires, which
# already take their tracks, so no layer holds tracks back here
# (ECO_LAYER_ADJUSTMENTS, 0 on every routing layer). With the route
# stage's reserve of a fifth of M2 to M4 on top of the kept wires, the
# tile's route of its 3,409 changed nets left 3,129 overflow; with none
# held back, 27, on edges with 0 to 2 free tracks, and with half that
# reserve, 2,550 (R88, probes on the failed ECO's database).
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

foreach corner [sta::scenes] {
  read_spef -corner $corner $out/route.spef
}
write_paths $reports/eco_before
write_stage_report $reports/eco_before.txt $start

file delete -force $out/eco_open.odb
if {!$::env(ECO_REPAIR)} {
  file copy -force $out/route.odb $out/eco.odb
  file copy -force $out/route.spef $out/eco.spef
  write_paths $reports/eco
  write_stage_report $reports/eco.txt $start
  exit
}

# Pins of every net, to find the nets that the repair changes
set block [ord::get_db_block]
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [snapshot $block]
set pins_before [net_pins $block]

set moved_registers 0
if {[info exists ::env(ECO_OUTPUT_REGISTER_UM)] && $::env(ECO_OUTPUT_REGISTER_UM) ne ""} {
  set moved_registers [move_output_registers $block $::env(ECO_OUTPUT_REGISTER_UM) [expr {$::env(ECO_SETUP_MARGIN_NS) * 1000.0}]]
}

# Repair on the extracted parasitics
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design {*}$::env(ECO_REPAIR_DESIGN_ARGS)
}
repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN_NS) * 1000.0}] -setup_margin 0
set macro_buffers [buffer_macro_hold_pins $block [expr {$::env(ECO_MACRO_HOLD_MARGIN_NS) * 1000.0}]]
puts "eco: $macro_buffers hold buffers at register-file pins"
repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN_NS) * 1000.0}] -repair_tns 100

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

# Nets to lay again: those on a new, resized or moved cell, and those
# whose pins changed, such as the input net of a removed buffer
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
dict for {name names} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    set net [$block findNet $name]
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $name $net
    }
  }
}
puts "eco: [llength $changed] new, resized or moved cells, $removed removed, [dict size $nets] nets on them"

set overflow 0
if {[dict size $nets] > 0 || $removed > 0} {
  set relaid 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr relaid
    }
  }
  puts "eco: wires of $relaid nets destroyed"

  # On a routed database the global router routes only the nets that have
  # no wires, so this gives guides to the changed nets alone, with the
  # route stage's options.
  utl::teeFileBegin $reports/eco_global.txt
  global_route -allow_congestion {*}$::env(GR_ARGS) -congestion_report_file $reports/eco_congestion.rpt -verbose
  utl::teeFileEnd
  set channel [open $reports/eco_global.txt]
  set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} [read $channel]] end]
  close $channel
  # A few overflowed edges are allowed (ECO_GR_OVERFLOW_LIMIT): the
  # detailed router also moves kept wires in the regions that it works, so
  # it can make room where the global route found none.
  # The overflow is counted in the stage report.
  if {$overflow eq "" || $overflow > $::env(ECO_GR_OVERFLOW_LIMIT)} {
    write_db $out/eco_failed.odb
    error "global routing in the ECO left $overflow overflow, over the limit of $::env(ECO_GR_OVERFLOW_LIMIT)"
  }
}

# The repair's figures, which flow/eco_route.tcl adds to the stage report
set channel [open $reports/eco_repair.txt w]
foreach {key value} [list changed_cells [llength $changed] removed_cells $removed \
                       macro_hold_buffers $macro_buffers moved_registers $moved_registers \
                       changed_nets [dict size $nets] eco_global_overflow $overflow] {
  puts $channel "$key $value"
}
close $channel
write_db $out/eco_open.odb
