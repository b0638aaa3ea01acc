# Clock tree, insertion delay to the target, repair at both corners
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports
set level $::env(LEVEL)

source flow/platform.tcl
read_db $out/place.odb
source flow/settings.tcl
source flow/wire_rc.tcl
source flow/stage_report.tcl
source flow/latency.tcl
read_sdc $::env(SDC)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The kit's clock wire model is an average of the lower layers (51 ohm/um),
# while the tree is routed on M4 and M5 (19 ohm/um on M5).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {[file exists flow/hooks/${level}_pre_cts.tcl]} {
  source flow/hooks/${level}_pre_cts.tcl
}

# The tree builder gives macros a tree of their own, which clocked them
# well ahead of the registers around them. Their clock pins are taken off
# the net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    foreach name {rclk wclk} {
      set pin [$inst findITerm $name]
      lappend macro_clock_pins $pin
      $pin disconnect
    }
  }
}

clock_tree_synthesis -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -apply_ndr none

if {[file exists flow/hooks/${level}_post_cts.tcl]} {
  source flow/hooks/${level}_post_cts.tcl
}

# Each macro's clock pins on a leaf buffer of their own, a copy of the
# nearest register's leaf buffer on the same input net, so that the macro
# is clocked at the registers' depth. The two pins load 50 fF, and hung on
# a register leaf they raised its slew over the 60 ps limit at TT.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
set macro_leaves 0
foreach {rclk wclk} $macro_clock_pins {
  lassign [$wclk getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    $rclk connect $leaf_net
    $wclk connect $leaf_net
    continue
  }
  set macro [$wclk getInst]
  set name [string map {/ _ . _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clk_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $rclk connect $net
  $wclk connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr macro_leaves
}
global_connect
detailed_placement

# Insertion delay. Both partitions are held to one target at the slow
# corner, so that the top can balance its tree against a number that every
# build repeats.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target $::env(LATENCY_TARGET_PS)
set natural [mean_clock_arrival clk slow]
set tuned $natural
if {$target > 0} {
  if {$natural > $target} {
    error [format "the clock tree's insertion delay of %.1f ps is over the target of %d ps" $natural $target]
  }
  set tuned [tune_clock_latency $target]
}

# Port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
read_sdc $::env(SDC)
estimate_parasitics -placement
write_paths $reports/cts_before_repair
write_stage_report $reports/cts_before_repair.txt $start

# repair at both corners, with margin for flat timing across the levels
# The margins are set in ns and repair_timing reads them in the
# constraints' unit (ps).
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_NS) * 1000.0}] -repair_tns 100
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_NS) * 1000.0}] -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_NS) * 1000.0}] -repair_tns 100
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN_NS) * 1000.0}] -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_paths $reports/cts
report_clock_skew -digits 3 > $reports/cts_skew.txt
write_stage_report $reports/cts.txt $start [list \
  latency_target_ps $target \
  latency_tree_ps [format %.1f $natural] \
  latency_tuned_ps [format %.1f $tuned] \
  latency_slow_ps [format %.1f [mean_clock_arrival clk slow]] \
  macro_clock_pins [llength $macro_clock_pins] \
  macro_leaf_buffers $macro_leaves]
write_db $out/cts.odb
