# Output registers towards their ports

# The E2E macros stand on the tile's west edge and the result pins on its
# east edge, about 125 um apart. The placer keeps each result register
# beside the logic that feeds it, so the whole distance falls on the output
# side, where the budget leaves the tile 250 ps from the clock. Routed,
# those wires took up to 257 ps on M2 and M3 (R81), and registers moved on
# the routed database left D wires that the ECO could not buffer (R83).
# Before the tree is built, a register whose output misses 60 ps at the
# placement estimate and whose D input has more slack moves, with the
# buffers between it and its port buffer and with its hold multiplexer,
# along the line from its D driver to that port buffer. It goes as far as
# evens the two slacks at 1.2 ps per um of repeated wire.
#
# Only a register that drives nothing but that path and scan inputs moves.
# Its scan wires stay where the chain put them, each behind a new buffer,
# one at the register's old place for its own scan input and one at its
# new place for the next flop's, so that no long scan wire loads a timed
# net. The electrical repair then buffers the longer D wires.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin 60.0
set per_um 1.2
set moves {}
set done [dict create]
set ::scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::scan_buffers 0

# A register's output path, its D input's slack and its D driver
proc fcc_output_chain {port} {
  set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$path_end eq ""} {
    return {}
  }
  set chain {}
  set register ""
  set register_sta ""
  foreach pin [lreverse [lrange [[$path_end path] pins] 1 end]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set cell [sta::sta_to_db_inst $inst]
    if {$cell eq "NULL" || $cell eq ""} {
      continue
    }
    if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
      set register $cell
      set register_sta $inst
      set chain {}
    } elseif {$register ne "" && [lsearch -exact $chain $cell] < 0} {
      lappend chain $cell
    }
  }
  if {$register eq "" || [[$register getMaster] isBlock] || [llength $chain] == 0} {
    return {}
  }
  return [list $register $register_sta $chain]
}

# A load that leads to scan inputs alone, through buffers and inverters
proc fcc_scan_only {iterm depth} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set cell [$iterm getInst]
  if {$depth == 0 || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    return 0
  }
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $output && ![fcc_scan_only $load [expr {$depth - 1}]]} {
        return 0
      }
    }
  }
  return 1
}

# Cells from a load to the given D driver through single-load buffers, the
# driver included, or none
proc fcc_feedback {iterm data_driver depth} {
  set cell [$iterm getInst]
  if {$cell eq $data_driver} {
    return [list $cell]
  }
  if {$depth == 0 || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    return {}
  }
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return {}
    }
    foreach load [$net getITerms] {
      if {$load ne $output} {
        set rest [fcc_feedback $load $data_driver [expr {$depth - 1}]]
        if {[llength $rest]} {
          return [list $cell {*}$rest]
        }
      }
    }
  }
  return {}
}

# A buffer at x y that takes the given loads off their net
proc fcc_scan_buffer {net loads x y} {
  set block [ord::get_db_block]
  set index [incr ::scan_buffers]
  set buffer [odb::dbInst_create $block $::scan_buffer output_scan_buffer_$index]
  set scan_net [odb::dbNet_create $block output_scan_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $scan_net
  foreach load $loads {
    $load disconnect
    $load connect $scan_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

foreach port [get_ports -filter "direction == output"] {
  set output_slack [get_property $port slack_max]
  if {$output_slack eq "INF" || $output_slack >= $margin} {
    continue
  }
  set found [fcc_output_chain $port]
  if {![llength $found]} {
    continue
  }
  lassign $found register register_sta chain
  if {[dict exists $done [$register getName]]} {
    continue
  }
  dict set done [$register getName] 1
  set output_buffer [lindex $chain end]
  set chain [lrange $chain 0 end-1]

  set data_slack INF
  foreach pin [get_pins -of_objects $register_sta] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      set data_slack [get_property $pin slack_max]
    }
  }
  if {$data_slack eq "INF" || $data_slack <= $output_slack} {
    continue
  }
  # Loads of the register and of the buffers and inverters after it: the
  # path's cells, scan inputs, and the hold multiplexer that drives its D
  # input, through buffers, which moves with it
  set data_pin [$register findITerm D]
  if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
    continue
  }
  set data_driver ""
  foreach iterm [[$data_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set data_driver [$iterm getInst]
    }
  }
  set path_cells [list {*}$chain $output_buffer]
  set scan_loads {}
  set feedback {}
  set other_loads 0
  foreach cell [list $register {*}$chain] {
    if {$cell ne $register && ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      incr other_loads
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        incr other_loads
      }
      set net_scan_loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || [lsearch -exact $path_cells [$load getInst]] >= 0} {
          continue
        }
        set feedback_cells [fcc_feedback $load $data_driver 3]
        if {[llength $feedback_cells]} {
          lappend feedback {*}$feedback_cells
        } elseif {[fcc_scan_only $load 3]} {
          lappend net_scan_loads $load
        } else {
          incr other_loads
        }
      }
      if {[llength $net_scan_loads]} {
        lappend scan_loads $net_scan_loads
      }
    }
  }
  if {$other_loads} {
    continue
  }

  lassign [$register getLocation] register_x register_y
  set driver_x $register_x
  set driver_y $register_y
  if {$data_driver ne ""} {
    lassign [$data_driver getLocation] driver_x driver_y
  }
  lassign [$output_buffer getLocation] buffer_x buffer_y

  # Distance that evens the slacks, measured from the register along the
  # line to the port buffer, and never past that buffer
  set span [expr {abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)}]
  set from_driver [expr {abs($register_x - $driver_x) + abs($register_y - $driver_y)}]
  if {$span <= 0} {
    continue
  }
  set shift [expr {($data_slack - $output_slack) / 2.0 / $per_um * $units}]
  set fraction [expr {min(0.95, ($from_driver + $shift) / double($span))}]
  set target_x [expr {int($driver_x + $fraction * ($buffer_x - $driver_x))}]
  set target_y [expr {int($driver_y + $fraction * ($buffer_y - $driver_y))}]
  set distance [expr {(abs($target_x - $register_x) + abs($target_y - $register_y)) / double($units)}]
  if {$distance < 5.0} {
    continue
  }
  foreach cell [lsort -unique [list $register {*}$chain {*}$feedback]] {
    $cell setLocation $target_x $target_y
    $cell setPlacementStatus PLACED
  }
  foreach loads $scan_loads {
    fcc_scan_buffer [[lindex $loads 0] getNet] $loads $target_x $target_y
  }
  set scan_input [$register findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    fcc_scan_buffer [$scan_input getNet] [list $scan_input] $register_x $register_y
  }
  lappend moves [format "%s and %d cells moved %.1f um, output slack %.1f ps, D slack %.1f ps, %d scan loads" \
    [$register getName] [expr {[llength $chain] + [llength $feedback]}] $distance $output_slack $data_slack [llength $scan_loads]]
}

set channel [open $::env(OUT_DIR)/reports/cts_output_registers.txt w]
foreach line $moves {
  puts $channel $line
}
close $channel
puts "output registers moved: [llength $moves], scan buffers: $::scan_buffers"

# Legal places, and buffers on the longer D wires
if {[llength $moves]} {
  detailed_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
}
