# Timing ECO that keeps the routed wires: one repair round on the route
# stage's extraction (ECO_PASS 1) or on that of the pass before
# (eco_passN, flow/eco_passes.sh), then only the nets whose pins changed or
# moved are opened and routed globally. The database with those nets open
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

set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set base [expr {$pass == 1 ? "route" : "eco_pass[expr {$pass - 1}]"}]
puts "eco: pass $pass on $base.odb"

source flow/platform.tcl
read_db $out/$base.odb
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
  read_spef -corner $corner $out/$base.spef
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

# Global route of the nets without wires, with the route stage's options;
# returns the overflow of its report (empty if the report has none)
proc eco_global_route {report congestion} {
  file delete -force $congestion
  utl::teeFileBegin $report
  global_route -allow_congestion {*}$::env(GR_ARGS) -congestion_report_file $congestion -verbose
  utl::teeFileEnd
  set channel [open $report]
  set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} [read $channel]] end]
  close $channel
  return $overflow
}

# Destroys the wires of the signal nets whose pin box meets an overflowed
# cell of the congestion report, widened by margin_um; returns their count.
# A missing or unreadable report stops the stage.
proc eco_ripup_congested {block congestion margin_um} {
  if {![file exists $congestion]} {
    error "eco: overflow left but no congestion report $congestion"
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set boxes {}
  set channel [open $congestion]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                       [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
  }
  close $channel
  if {![llength $boxes]} {
    error "eco: overflow left but no cell read from $congestion"
  }
  set ripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set nx0 [$box xMin]
    set ny0 [$box yMin]
    set nx1 [$box xMax]
    set ny1 [$box yMax]
    foreach cell $boxes {
      lassign $cell x0 y0 x1 y1
      if {$nx0 <= $x1 && $nx1 >= $x0 && $ny0 <= $y1 && $ny1 >= $y0} {
        odb::dbWire_destroy $wire
        incr ripped
        break
      }
    }
  }
  return $ripped
}

# Changed nets of two or three pins whose global route runs over 1.5 times
# their pin box's half perimeter and 20 um more: their count and their
# length over it (um). Nets of more pins are left out, since their trees
# run longer than the half perimeter anyway.
proc eco_detours {nets} {
  set count 0
  set excess 0.0
  dict for {name net} $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 3} {
      continue
    }
    set block [$net getBlock]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set box [$net getTermBBox]
    set hpwl [expr {([$box dx] + [$box dy]) / $dbu}]
    set length 0.0
    # A guide is a row of global-route cells; its length between the end
    # cells' centres is its long side less its short side.
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set length [expr {$length + abs([$rect dx] - [$rect dy]) / $dbu}]
    }
    if {$length > 1.5 * $hpwl + 20.0} {
      incr count
      set excess [expr {$excess + $length - $hpwl}]
    }
  }
  return [list $count $excess]
}

# A cell's figures with its master's threshold-voltage flavour left out.
# The kit's L, R and SL cells share their layout but for the implant
# layer, so a cell that the repair only swapped to another flavour keeps
# its pins and its wires, as at the finish stage's swaps. In R90's first
# pass the setup repair made 493 such swaps of its 735 resizes, and the
# wires of their nets were laid again.
proc eco_footprint {figures} {
  lset figures 0 [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $figures 0] {}]
  return $figures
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

# Repair on the extracted parasitics
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design {*}$::env(ECO_REPAIR_DESIGN_ARGS)
}
repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN_NS) * 1000.0}] -setup_margin 0
set macro_buffers [buffer_macro_hold_pins $block [expr {$::env(ECO_MACRO_HOLD_MARGIN_NS) * 1000.0}]]
puts "eco: $macro_buffers hold buffers at register-file pins"
repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN_NS) * 1000.0}] -repair_tns 100

# Legalize the new, resized and moved cells only; a flavour swap keeps its
# place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [eco_footprint [dict get $before $name]] eq [eco_footprint $now]} {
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
# whose pins changed, such as the input net of a removed buffer or a cell
# whose pins the repair swapped; not those of a flavour swap alone
set changed {}
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [eco_footprint [dict get $before $name]] ne [eco_footprint $now]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $now} {
    incr flavour_swaps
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
puts "eco: [llength $changed] new, resized or moved cells, $removed removed, [dict size $nets] nets on them; $flavour_swaps flavour swaps keep their wires"

set overflow 0
set ripup_rounds 0
set ripped_total 0
set detours {0 0}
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
  set overflow [eco_global_route $reports/eco_global.txt $reports/eco_congestion.rpt]

  # Overflowed edges lie where the kept wires fill every track, and the
  # detailed router did not clear such a spot: 23 overflowed edges at stage
  # macro 3's pin edge left 76 of the tile's 88 violations after 17 passes,
  # and a second round kept 87 (R89). So the wires of every kept net whose
  # pins span an overflowed global-route cell, widened by
  # ECO_RIPUP_MARGIN_UM, are destroyed too, and all open nets are routed
  # globally again, up to ECO_RIPUP_ROUNDS times while overflow is left and
  # each round leaves less than the one before.
  set ripped_total 0
  set ripup_rounds 0
  set last ""
  while {$overflow ne "" && $overflow > 0 && $ripup_rounds < $::env(ECO_RIPUP_ROUNDS)
         && ($last eq "" || $overflow < $last)} {
    incr ripup_rounds
    set ripped [eco_ripup_congested $block $reports/eco_congestion.rpt $::env(ECO_RIPUP_MARGIN_UM)]
    incr ripped_total $ripped
    puts "eco: overflow $overflow, round $ripup_rounds: wires of $ripped kept nets at the overflowed cells destroyed"
    if {$ripped == 0} {
      break
    }
    set last $overflow
    set overflow [eco_global_route $reports/eco_global_ripup$ripup_rounds.txt $reports/eco_congestion.rpt]
  }
  set detours [eco_detours $nets]
  puts "eco: $ripped_total kept nets laid again in $ripup_rounds rounds, overflow $overflow; [lindex $detours 0] changed nets of two or three pins routed over 1.5 times their pin box and 20 um more, [format %.0f [lindex $detours 1]] um over it"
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
foreach {key value} [list changed_cells [llength $changed] flavour_swaps $flavour_swaps removed_cells $removed \
                       macro_hold_buffers $macro_buffers changed_nets [dict size $nets] \
                       ripup_rounds $ripup_rounds ripped_nets $ripped_total \
                       detoured_nets [lindex $detours 0] detour_um [format %.0f [lindex $detours 1]] \
                       eco_global_overflow $overflow] {
  puts $channel "$key $value"
}
close $channel
write_db $out/eco_open.odb
