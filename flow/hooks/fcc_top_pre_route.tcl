# Static drop from the bumps before routing

# The partitions are abstracts here and draw the power that the top
# level's power section plans for them: their register files at 3 mW per
# 128x64 and 2 mW per 64x64 macro, and their logic and clock tree at the
# placement estimate. The top's own cells draw what the timer computes at
# an input activity of 0.1. The route stage loads the slow and fast corners
# only, so the slow corner's Liberty gives that power, against the nominal
# 0.7 V.
source flow/hooks/fcc_top_bumps.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1
fcc_analyze_drop $::env(OUT_DIR)/reports 0.7 {fcc_tile 60 fcc_alloc 25} slow

# Pass-through bus
# Each bit runs straight on its pins' M6 track (see the pre-CTS hook):
# about 150 um over a tile from its port buffer in the edge strip to its
# station, and from the west station across the centre column to the east
# one. Repair on the global route's parasitics put repeaters on those
# lines, where legalization has no rows (DPL-0036 on 35 of them in a trial
# of the new outline), so every net of a bit's path stays as placed. Their
# drivers may still be resized.
source flow/hooks/fcc_top_bus.tcl
set held 0
foreach term [[ord::get_db_block] getBTerms] {
  if {![regexp {^pt_in\[(\d+)\]$} [$term getName] -> bit]} {
    continue
  }
  set out_term [[ord::get_db_block] findBTerm "pt_out\[$bit\]"]
  set path [fcc_bus_path [$term getNet] [$out_term getNet] 16]
  if {[lindex $path end] ne "found"} {
    error "pt_in\[$bit\]: no path to pt_out\[$bit\] within 16 cells"
  }
  foreach cell [lrange $path 0 end-1] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 1
        incr held
      }
    }
  }
}
puts "pass-through bus: $held nets held from repair"

# Bus over the partitions
# The global router halves a layer over a block's obstructions on the layer
# below when the layer's default via is wide against its pitch. VIA67's
# pad is 0.054 um on M6's 0.064 um pitch, so M6 kept 4 of its 9 tracks a
# cell over the tiles and the allocator (R52), where no via can land on it
# from below. Every other default via is named for the router (OR_DEFAULT),
# which takes M6 out of that rule and leaves the other layers as they were.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach via [$tech getVias] {
  if {[$via isDefault] && [$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] ne "M6"} {
    odb::dbStringProperty_create $via OR_DEFAULT [$via getName]
  }
}

# The router's pattern pass prices a row by its usage and its blocked
# tracks together. Rows over a tile, where M2 and M4 are blocked, always
# cost more than channel rows, and a bus bit within 20 cells (11 um) of a
# row with free M2 or M4 was bent into it and laid there on M2 or M4.

# The strips between the tiles and the die's edges carry no rows. Global
# routing took them as a way round for bus bits on M2 to M4 (265 um against
# 175, 680 ps of slew), so the lower layers there are closed, together
# with the tile's own edge cells of the global-route grid (0.57 um), where
# those layers are blocked anyway. The router keeps the first and last
# cells of a region at their capacity, so the row at the die's edge stayed
# open, and the strip proper is also blocked on those layers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fcc_tile"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $units}]
  set y0 [expr {[$box yMin] / $units}]
  set x1 [expr {[$box xMax] / $units}]
  set y1 [expr {[$box yMax] / $units}]
  set strips {}
  set blocks {}
  if {[$box xMin] - [$die xMin] < 3 * $units} {
    lappend strips [list 0 $y0 [expr {$x0 + 1.2}] $y1]
    lappend blocks [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$die xMax] - [$box xMax] < 3 * $units} {
    lappend strips [list [expr {$x1 - 1.2}] $y0 [expr {[$die xMax] / $units}] $y1]
    lappend blocks [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
  }
  if {[$box yMin] - [$die yMin] < 3 * $units} {
    lappend strips [list $x0 0 $x1 [expr {$y0 + 1.2}]]
    lappend blocks [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  if {[$die yMax] - [$box yMax] < 3 * $units} {
    lappend strips [list $x0 [expr {$y1 - 1.2}] $x1 [expr {[$die yMax] / $units}]]
    lappend blocks [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  }
  foreach strip $strips {
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
    }
  }
  foreach rect $blocks {
    foreach layer {M2 M3 M4 M5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect
    }
  }
}

# The plain channel between a column's two tiles keeps M2 and M4 for the
# detailed router, but the global router gets none of their tracks, so its
# rows cost what the tiles' rows cost. The region reaches 1.2 um into both
# tiles, so that its first and last cells lie where the tiles block those
# layers.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcc_tile"} {
    lappend tiles [$inst getBBox]
  }
}
foreach south $tiles {
  foreach north $tiles {
    if {[$north xMin] == [$south xMin] && [$north yMin] > [$south yMax]} {
      set region [list [expr {[$south xMin] / $units}] [expr {[$south yMax] / $units - 1.2}] \
        [expr {[$south xMax] / $units}] [expr {[$north yMin] / $units + 1.2}]]
      foreach layer {M2 M4} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
    }
  }
}
