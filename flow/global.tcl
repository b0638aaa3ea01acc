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

# Timing-driven mode weights the nets of the pool read-modify-write loop,
# and routability-driven mode spreads the cells where the strips between
# the macros would crowd.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The placer treats macro keep-outs as soft, so the stage ends legal: every
# database from here on passes check_placement and the floorplan check.
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max > $reports/global_slack.txt

write_db $out/global.odb
