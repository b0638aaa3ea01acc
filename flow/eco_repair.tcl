# Repairs that the ECO scripts share

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The hold repair leaves a register file's input pins alone: the
# allocator's ledger macro 0 kept 0.4 ps at wdata_in[41] against the 25 ps
# margin, and sign-off read -0.3 ps there (R39). Each such pin below the
# margin gets buffers of its own in front of it, one at a time, while its
# setup slack allows.
proc buffer_macro_hold_pins {block margin} {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      for {set round 0} {$round < 6} {incr round} {
        set hold [get_property $pin slack_min]
        if {$hold eq "INF" || $hold >= $margin || [get_property $pin slack_max] < 2 * $margin} {
          break
        }
        # insert_buffer stops on a block's pin (signal 11), so the buffer is
        # put in by hand.
        incr count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] macro_hold_$count]
        set net [odb::dbNet_create $block macro_hold_${count}_net]
        set driven [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
    }
  }
  global_connect
  return $count
}
