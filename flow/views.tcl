# Partition views for the top: the abstract, and Liberty for one corner.
# Each corner has a session of its own, since with several loaded every
# view would take the slow corner's clock-to-output delays.
set out $::env(OUT_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)

source flow/platform.tcl
read_db $out/place.odb
source flow/settings.tcl

# The constraints leave the driving cell off the clock port here, since
# write_timing_model would add its delay to every arc.
read_sdc $::env(SDC)
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
