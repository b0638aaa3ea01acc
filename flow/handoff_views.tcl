# Hand-off view of one level from its final database: the abstract, a
# Liberty model at one corner, or one mode's constraints as the timer read them
set level $::env(LEVEL)
set output $::env(OUTPUT)

# abstract, no timing needed
if {$::env(VIEW) eq "lef"} {
  read_db $::env(DATABASE)
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

source flow/platform.tcl
read_db $::env(DATABASE)
source flow/settings.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(PARASITICS)
}

# The clocks are propagated through the built tree, so the port budgets
# count from the registers' mean arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# A Liberty session loads its corner alone (CORNER), and its SDC leaves the
# driving cells off (SDC_FOR_VIEWS), as for the partitions' views.
if {$::env(VIEW) eq "liberty"} {
  write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $output
} elseif {$::env(VIEW) eq "sdc"} {
  write_sdc -no_timestamp $output
} else {
  puts "Error: unknown view $::env(VIEW)"
  exit 1
}
