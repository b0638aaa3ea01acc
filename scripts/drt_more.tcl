# More detailed-routing passes on a routed database, with no other change,
# to see whether its own wires settle (run R85c on the tile's route stage).
# Not part of the flow or CI. From the repository's root:
#
#   make -s --eval='qq: ; LEVEL=fcc_tile OUT_DIR=build/fcc_tile NUM_THREADS=14 TOP_LAYER=M5 \
#     DB=build/fcc_tile/route.odb OUT=/tmp/drt_more PASSES=30 \
#     RELAY_PINS="u_slots.credit\[2\]\[0\]_reg/SE" \
#     openroad -exit -no_init -threads 14 scripts/drt_more.tcl' qq
#
# RELAY_PINS names pins whose nets' wires are destroyed first, so that the
# router lays them again: on R85's database a first start stopped with
# DRT-1231 (no access point) at the pin above.
source flow/platform.tcl
read_db $::env(DB)
source flow/settings.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach name [split [expr {[info exists ::env(RELAY_PINS)] ? $::env(RELAY_PINS) : ""}]] {
  set pin [[ord::get_db_block] findITerm $name]
  if {$pin eq "NULL"} {
    error "drt_more: no pin $name"
  }
  set net [$pin getNet]
  puts "drt_more: destroying the wires of [$net getName]"
  odb::dbWire_destroy [$net getWire]
}
file mkdir $::env(OUT)
detailed_route -output_drc $::env(OUT)/drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter $::env(PASSES) -verbose 1
write_db $::env(OUT)/route_more.odb
