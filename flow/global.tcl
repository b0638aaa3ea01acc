# Global placement, timing and routability driven
set out $::env(OUT_DIR)
set reports $out/reports

source flow/platform.tcl
read_db $out/floorplan.odb
source flow/settings.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# Synthesis buffers go, so that timing-driven placement and repair size
# the nets from real distances.
remove_buffers

# A partition's ports are buffered so that its abstract shows one small
# load and one strong driver at every pin, whatever the placement inside.
if {$::env(BUFFER_PORTS)} {
  buffer_ports -inputs -outputs
}

# The placer takes a wire across a macro to cost no more than one beside
# it, but M2 to M4 are blocked over the macros. On the tile it put the
# pool pipelines of the north row's macros in the strip west of their pins,
# and their buses then had no way across. So the cells within
# MACRO_HOLD_DEPTH levels of a register-file macro's pins are held on the
# strip that its pins face during global placement, and the rest of the
# pipeline follows them. Cells that two macros share are left free. The
# tile holds one level (the collars): with the pool registers held as well,
# setup came out 55 ps short and global routing overflowed three times as
# much. The allocator's two ledgers face open strips and hold nothing: held
# there, its placement came out 0.5 ns short.
proc macro_cone {macro depth_limit} {
  set found [dict create]
  set frontier {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    lassign [$pin getAvgXY] found_xy x y
    lappend frontier [list $net $y [$pin isOutputSignal]]
  }
  for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net y forward
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock] || [dict exists $found $cell]} {
          continue
        }
        if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
          continue
        }
        dict set found $cell [list $depth $y]
        if {[[$cell getMaster] isSequential]} {
          continue
        }
        foreach other [$cell getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other getSigType] ne "SIGNAL" || [llength [$other_net getITerms]] > 32} {
            continue
          }
          if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
            lappend next [list $other_net $y $forward]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set owner [dict create]
set place [dict create]
set faces [dict create]
foreach macro [$block getInsts] {
  if {![string match fakeregfile* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    dict set faces $macro [list [$box xMax] 1 [$box yMin] [$box yMax]]
  } else {
    dict set faces $macro [list [$box xMin] -1 [$box yMin] [$box yMax]]
  }
  dict for {cell found} [macro_cone $macro $::env(MACRO_HOLD_DEPTH)] {
    if {[dict exists $owner $cell]} {
      dict set owner $cell shared
      continue
    }
    dict set owner $cell $macro
    dict set place $cell $found
  }

}

# Fixed cells that overlap make the placer diverge, so the held cells are
# packed in rows beside the pin edge at 60% density, nearest levels first.
set members [dict create]
dict for {cell macro} $owner {
  if {$macro ne "shared"} {
    dict lappend members $macro [concat [dict get $place $cell] [list $cell]]
  }
}
set row_height [expr {round(0.27 * $units)}]
set held {}
dict for {macro cells} $members {
  lassign [dict get $faces $macro] face outward bottom top
  set rows [expr {($top - $bottom) / $row_height}]
  set filled [dict create]
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $cells]] {
    lassign $entry depth y cell
    set row [expr {min($rows - 1, max(0, int(($y - $bottom) / $row_height)))}]
    set offset [expr {[dict exists $filled $row] ? [dict get $filled $row] : round(2.5 * $units)}]
    set width [[$cell getMaster] getWidth]
    set x [expr {$outward > 0 ? $face + $offset : $face - $offset - $width}]
    $cell setLocation $x [expr {$bottom + $row * $row_height}]
    $cell setPlacementStatus FIRM
    dict set filled $row [expr {$offset + round($width / 0.6)}]
    lappend held $cell
  }
}
puts "held at macro pins: [llength $held] cells"

# Timing-driven mode weights the nets of the pool read-modify-write loop.
# The level adds its own modes and cell padding (GPL_ARGS).
global_placement -timing_driven {*}$::env(GPL_ARGS) -density $::env(PLACE_DENSITY)
foreach cell $held {
  $cell setPlacementStatus PLACED
}

# The placer treats macro keep-outs as soft, so the stage ends legal: every
# database from here on passes check_placement and the floorplan check.
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max > $reports/global_slack.txt

write_db $out/global.odb
