# Placed timing in functional mode, where the test controls are held at 0
set out $::env(OUT_DIR)
set reports $out/reports

source flow/platform.tcl
read_db $out/place.odb
source flow/settings.tcl
source flow/wire_rc.tcl
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/place_func_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/place_func_hold.txt

set channel [open $reports/place_func.txt w]
puts $channel [format "func_setup_wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $channel [format "func_setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $channel [format "func_hold_wns_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
close $channel
