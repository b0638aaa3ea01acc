# Retired from the ECOs (flow/eco.tcl, flow/eco_keep.tcl): the move of
# output registers towards their ports on the routed database. It is in no
# stage of the flow and no CI step; it last ran in the tile's ECO of run
# R89, at commit 1c0dd4e, sourced from flow/eco_repair.tcl, where it moved
# five maintenance read registers 41 to 80 um. The timer kept the moved
# cells' nets at their extracted parasitics until they were routed again,
# so the repair did not see the new D and Q wires, which grew from under
# 1 um to 177 and 309 um, and those registers' paths missed by up to
# 0.513 ns. It also moved registers that drive other logic than their
# output path, which the placement hook (flow/hooks/fcc_tile_pre_cts.tcl)
# leaves in place.

# Output registers far from their ports (ECO_OUTPUT_REGISTER_UM). The
# tile's result registers stand beside the E2E macros' read ports, about
# 122 um from their output buffers on the far edge. Where the router laid
# that wire on M2 and M3 it took 257 ps (R81: 9.6 kohm, 54 fF), against
# about 230 ps that the output budget leaves inside the tile, and the
# repair could not buffer it (RSZ-0075). A register whose output misses the
# setup margin by more than its D input does, by 100 ps or more, and that
# stands further than the limit from its output buffer, moves with the
# cells between them to the midpoint of its D driver and that buffer, so
# the wire splits between the two paths. It takes its clock from the
# nearest leaf buffer of the tree. The timer keeps the extracted
# parasitics of the moved cells' nets until they are routed again.
proc move_output_registers {block limit_um setup_bound} {
  set moved 0
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set done [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set output_slack [get_property $port slack_max]
    if {$output_slack eq "INF" || $output_slack >= $setup_bound} {
      continue
    }
    set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path_end eq ""} {
      continue
    }

    # Register and the cells after it, up to the output buffer
    set chain {}
    set register ""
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
    if {$register eq "" || [[$register getMaster] isBlock] || [llength $chain] == 0
        || [dict exists $done [$register getName]]} {
      continue
    }
    set output_buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    lassign [$register getLocation] register_x register_y
    lassign [$output_buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $register_x) + abs($buffer_y - $register_y) <= $limit} {
      continue
    }

    set data_pin [$register findITerm D]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
      continue
    }
    set data_slack INF
    foreach pin [get_pins -of_objects $register_sta] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set data_slack [get_property $pin slack_max]
      }
    }
    if {$data_slack eq "INF" || $data_slack - $output_slack < 100} {
      continue
    }
    set driver_x $register_x
    set driver_y $register_y
    foreach iterm [[$data_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
      }
    }
    set target_x [expr {($driver_x + $buffer_x) / 2}]
    set target_y [expr {($driver_y + $buffer_y) / 2}]
    foreach cell [list $register {*}$chain] {
      $cell setLocation $target_x $target_y
      $cell setPlacementStatus PLACED
    }

    # Only a leaf of the same tree, named after the same root net
    set clock_pin [$register findITerm CLK]
    set tree ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        regexp {^clkbuf_leaf_[0-9]+_(.*)$} [[$iterm getInst] getName] -> tree
      }
    }
    set nearest ""
    set best 0
    foreach leaf $leaves {
      set leaf_tree ""
      regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> leaf_tree
      if {$tree eq "" || $leaf_tree ne $tree} {
        continue
      }
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set leaf_name kept
    if {$nearest ne ""} {
      set leaf_net [[$nearest findITerm Y] getNet]
      set leaf_name [$nearest getName]
      if {[$clock_pin getNet] ne $leaf_net} {
        $clock_pin disconnect
        $clock_pin connect $leaf_net
      }
    }
    dict set done [$register getName] 1
    incr moved
    puts [format "eco: register %s and %d cells moved %.1f um, output slack %.1f ps, D slack %.1f ps, clock from %s" \
            [$register getName] [llength $chain] \
            [expr {(abs($target_x - $register_x) + abs($target_y - $register_y)) / double($dbu)}] \
            $output_slack $data_slack $leaf_name]
  }
  return $moved
}

