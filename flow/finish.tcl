# Fill, final database, netlist, DEF, constraints and parasitics
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports

source flow/platform.tcl
read_db $out/eco.odb
source flow/settings.tcl
source flow/stage_report.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The last setup and hold repair, by Vt swaps on the routed wires, where
# the level asks for it (VT_ECO_SETUP_MARGIN_NS, with VT_ECO_HOLD_GUARD_NS
# of hold kept at every swapped cell). It times on the ECO stage's
# extraction, whose wires are these. The tile's R49 finish still gained
# 1 to 8 ps a round at its sixth round, so it runs up to ten.
set vt_figures {}
if {$::env(VT_ECO_SETUP_MARGIN_NS) ne ""} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/eco.spef
  }
  source flow/eco_vt.tcl
  set vt_figures [vt_eco::repair [expr {$::env(VT_ECO_SETUP_MARGIN_NS) * 1000.0}] \
                    [expr {$::env(VT_ECO_HOLD_GUARD_NS) * 1000.0}] 10]
}

# Filler only: the kit's decap cells carry M1 shapes that can break spacing
# to wires routed before them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def

# The netlist leaves out the fill and tap cells, which have no function.
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L] $out/final.v
write_sdc -no_timestamp $out/final.sdc

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/final.spef
}

write_paths $reports/final
report_cells $reports/final_cells.txt
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} {
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
}
write_stage_report $reports/final.txt $start [list {*}$vt_figures \
  die_um [format "%.3f x %.3f" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]] \
  utilization [format %.3f [expr {$used * $units * $units / ([$core dx] * [$core dy])}]]]
