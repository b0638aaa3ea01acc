# Timing repair by threshold voltage alone, on a routed database with its
# parasitics read. A cell of another Vt has the same outline and pins, so
# every wire stays as it is and nothing needs routing again.
#
# Setup: the combinational cells on each path below the margin at the slow
# corner go one Vt faster (RVT to LVT, LVT to SLVT), as long as every pin
# of the cell keeps the hold guard at the fast corner. Hold: the cells on
# each path below the hold guard at the fast corner go one Vt slower, as
# long as every pin keeps twice the setup margin at the slow corner. The
# guard is the target too, since sign-off's extraction read the top's
# pass-through inputs 2 ps worse than the flow's (R54). Flops keep
# their Vt (flow/settings.tcl). Each round times the design again, and the
# rounds stop when no path is left or no cell can change.
#
# repair_timing -sequence vt_swap did the same until it stopped on a
# signal 11 on the tile's R46 route; this loop uses only the timer's
# queries and the database's master swap.

namespace eval vt_eco {
  variable faster [dict create R L L SL]
  variable slower [dict create SL L L R]
}

# The cell of the next Vt in the given direction, or "" at the end
proc vt_eco::next_master {master direction} {
  variable faster
  variable slower
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return ""
  }
  set steps [expr {$direction eq "faster" ? $faster : $slower}]
  if {![dict exists $steps $vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get $steps $vt]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Worst slack over a cell's pins, of the given kind (slack_max or slack_min)
proc vt_eco::cell_slack {inst property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells on the worst path of every endpoint below the bound
proc vt_eco::path_cells {delay bound count} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $bound \
                      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    # A path starts in the launching clock's tree, whose cells stay as the
    # tree was built: cells count after the launching flop or macro, or
    # from the input port where there is none. The timer lists a path's
    # pins from the endpoint back, and the endpoint's pin is left out.
    set pins [[$path_end path] pins]
    if {[get_full_name [lindex $pins 0]] ne [get_full_name [$path_end pin]]} {
      error "vt_eco: a path's pins do not start at its endpoint"
    }
    set found {}
    foreach pin [lreverse [lrange $pins 1 end]] {
      set inst [$pin instance]
      set cell [expr {$inst eq "NULL" || $inst eq "" ? "NULL" : [sta::sta_to_db_inst $inst]}]
      if {$cell ne "NULL" && $cell ne ""
          && ([[$cell getMaster] isBlock] || [[$cell getMaster] isSequential])} {
        set found {}
      } else {
        lappend found [list $cell $inst]
      }
    }
    foreach entry $found {
      lassign $entry cell inst
      if {$inst ne "" && $cell ne "NULL" && $cell ne ""} {
        dict set cells [$cell getName] [list $cell $inst]
      }
    }
  }
  return $cells
}

# Worst slack of the given kind, from a path search: sta::worst_slack read
# -361 ps after a round of swaps where the paths read +36 ps (allocator
# R47 data, scratch copy).
proc vt_eco::worst {delay} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    return 1e9
  }
  set worst 1e9
  foreach path_end $path_ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Runs the rounds; returns a dict of swap counts
proc vt_eco::repair {setup_margin_ps hold_guard_ps rounds} {
  set setup_swaps 0
  set hold_swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    dict for {name found} [vt_eco::path_cells max $setup_margin_ps 2000] {
      lassign $found cell inst
      set master [vt_eco::next_master [[$cell getMaster] getName] faster]
      if {$master eq "" || [vt_eco::cell_slack $inst slack_min] < $hold_guard_ps} {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr changed
    }
    incr setup_swaps $changed
    set held 0
    dict for {name found} [vt_eco::path_cells min $hold_guard_ps 2000] {
      lassign $found cell inst
      set master [vt_eco::next_master [[$cell getMaster] getName] slower]
      if {$master eq "" || [vt_eco::cell_slack $inst slack_max] < 2 * $setup_margin_ps} {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr held
    }
    incr hold_swaps $held
    puts [format "vt_eco: round %d, %d cells faster, %d slower, setup %.1f ps, hold %.1f ps" \
            $round $changed $held [vt_eco::worst max] [vt_eco::worst min]]
    if {$changed == 0 && $held == 0} {
      break
    }
  }
  return [dict create vt_setup_swaps $setup_swaps vt_hold_swaps $hold_swaps]
}
