# One round of the ECO's detailed routing on a database that
# flow/eco_keep.tcl or an earlier round wrote (ECO_IN), into ECO_OUT, with
# the wires of the nets on ECO_RELAY_PINS destroyed first. With
# ECO_EXTRACT set, it routes nothing: it writes ECO_IN as eco.odb, with
# its extraction and the stage report.
set start [clock seconds]
set out $::env(OUT_DIR)
set reports $out/reports

source flow/platform.tcl
read_db $::env(ECO_IN)
source flow/settings.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

if {$::env(ECO_EXTRACT)} {
  write_db $out/eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $out/eco.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/eco.spef
  }
  set extra {}
  set channel [open $reports/eco_repair.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    lappend extra {*}$line
  }
  close $channel
  lappend extra drc_violations $::env(ECO_VIOLATIONS) routing_rounds $::env(ECO_ROUNDS_RUN) \
    relaid_pins $::env(ECO_RELAID_PINS)
  write_paths $reports/eco
  write_stage_report $reports/eco.txt $start $extra
  exit
}

# A pin whose old wire leaves it no access point stops the router with
# DRT-1231 (R85c, on a scan-enable pin of a net that no change touched).
# flow/eco_route.sh then starts the round again with that pin's net open,
# and the router lays it again on its saved guide.
foreach name [split $::env(ECO_RELAY_PINS)] {
  if {$name eq ""} {
    continue
  }
  set pin [$block findITerm $name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco: DRT-1231 names pin $name, which the database does not hold"
  }
  set wire [[$pin getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: the wires of [[$pin getNet] getName] are laid again, for pin $name"
}

set report $reports/eco_drc_round$::env(ECO_ROUND).rpt
file delete -force $report
detailed_route -output_drc $report -drc_report_iter_step 4 \
  -droute_end_iter $::env(DRT_END_ITERATION) -save_guide_updates -verbose 1
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
write_db $::env(ECO_OUT)
set channel [open $reports/eco_round$::env(ECO_ROUND).txt w]
puts $channel "drc_violations $violations"
puts $channel [format "run_time_s %d" [expr {[clock seconds] - $start}]]
close $channel
