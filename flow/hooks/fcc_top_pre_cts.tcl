# Partition clock pins off the clock net before the tree is built

# The tree builder would put the five partitions on a macro tree of their
# own and balance it coarsely against the registers. They are taken off the
# net here, the tree is built for the top's own registers alone, and the
# post-CTS hook gives them a branch timed against the partitions' own
# insertion delay.
set ::fcc_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {fcc_tile fcc_alloc}} {
    set pin [$inst findITerm clk]
    lappend ::fcc_partition_clock_pins [list [$inst getName] [[$inst getMaster] getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
if {[llength $::fcc_partition_clock_pins] != 5} {
  error "expected five partition clock pins, found [llength $::fcc_partition_clock_pins]"
}

# Pass-through bus: each bit's path, from its pt_in pin through its port
# buffer, the two station flops and the output port buffer to its pt_out
# pin, is laid on the row of its pins, which
# the floorplan put on one M6 track at both edges, so that its wires over
# the tiles run straight on that track (plan_fcc_top.py, place_bus). Each
# flop keeps its x in its station fence, and the buffers and inverters
# after it line up beside it, those before the first flop ahead of it.
# Left at their x, one buffer drove pt_out[71] from the west station
# channel, 280 um round the north edge on M2 to M4.
source flow/hooks/fcc_top_bus.tcl

proc fcc_bus_row_y {block y} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [expr {round(0.27 * $units)}]
  set index [expr {round(double($y - [$core yMin]) / $row - 0.5)}]
  return [expr {[$core yMin] + max(0, $index) * $row}]
}

# A cell whose new row would put it on a partition or its keep-out moves
# to the nearer side of it, still on the row. Left there, legalization
# moved such buffers up to 45 um off the bus's line, round the allocator.
proc fcc_bus_clear_x {block cell x y} {
  set units [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $units)}]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  if {![info exists ::fcc_partition_boxes]} {
    set ::fcc_partition_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::fcc_partition_boxes [$inst getBBox]
      }
    }
  }
  foreach box $::fcc_partition_boxes {
    set low_x [expr {[$box xMin] - $halo}]
    set high_x [expr {[$box xMax] + $halo}]
    if {$x + $width > $low_x && $x < $high_x && $y + $height > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$x + $width / 2 - $low_x < $high_x - $x - $width / 2} {
        set x [expr {$low_x - $width}]
      } else {
        set x $high_x
      }
    }
  }
  return $x
}

proc fcc_align_bus {} {
  set block [ord::get_db_block]
  set moved 0
  set bits 0
  set resized 0
  set entry_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  foreach term [$block getBTerms] {
    if {![regexp {^pt_in\[(\d+)\]$} [$term getName] -> bit]} {
      continue
    }
    set out_term [$block findBTerm "pt_out\[$bit\]"]
    set box [[lindex [$term getBPins] 0] getBBox]
    set y [fcc_bus_row_y $block [expr {([$box yMin] + [$box yMax]) / 2}]]
    set path [fcc_bus_path [$term getNet] [$out_term getNet] 16]
    if {[lindex $path end] ne "found"} {
      error "pt_in\[$bit\]: no path to pt_out\[$bit\] within 16 cells"
    }
    set cells [lrange $path 0 end-1]

    # The port buffers in the edge strips, beside their pins. An input's
    # buffer drives 161 um of M6 over the tile, and from the buffer_ports
    # BUFx2 that line read up to 374 ps of slew at its station (R61), so
    # it gets a BUFx4f.
    set core [$block getCoreArea]
    set entry [lindex $cells 0]
    set exit [lindex $cells end]
    if {![[$entry getMaster] isSequential]} {
      if {[[$entry getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        $entry swapMaster $entry_master
        incr resized
      }
      $entry setLocation [$core xMin] $y
      set cells [lrange $cells 1 end]
      incr moved
    }
    if {![[$exit getMaster] isSequential]} {
      $exit setLocation [expr {[$core xMax] - [[$exit getMaster] getWidth]}] $y
      set cells [lrange $cells 0 end-1]
      incr moved
    }
    set first [lsearch -exact [lmap cell $cells {expr {[[$cell getMaster] isSequential]}}] 1]
    lassign [[lindex $cells $first] getLocation] flop_x
    set x $flop_x
    foreach cell [lreverse [lrange $cells 0 [expr {$first - 1}]]] {
      set x [expr {$x - [[$cell getMaster] getWidth]}]
      $cell setLocation [fcc_bus_clear_x $block $cell $x $y] $y
      incr moved
    }
    set next_x $flop_x
    foreach cell [lrange $cells $first end] {
      if {[[$cell getMaster] isSequential]} {
        lassign [$cell getLocation] next_x
      }
      $cell setLocation [fcc_bus_clear_x $block $cell $next_x $y] $y
      set next_x [expr {$next_x + [[$cell getMaster] getWidth]}]
      incr moved
    }
    incr bits
  }
  if {$bits == 0} {
    error "no pass-through bus bits found"
  }
  puts "pass-through bus: $moved cells of $bits bits moved to their pins' rows, $resized port buffers resized"
}
fcc_align_bus
detailed_placement
check_placement
