# Burgosa-FCC implementation flow: make place, make ci, make help

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Threads of every OpenROAD stage, fixed for each level, since the
# results repeat exactly only at one count. flow/platform.tcl sets the
# count from NUM_THREADS, so each command passes it there as well as in
# -threads. Before R85's ECO only -threads had it, and every stage ran on
# the default four (the logs' ORD-0030 lines): the times below are on four.
# The top's detailed routing took 27 minutes an iteration.
NUM_THREADS ?= 4
NUM_THREADS_fcc_tile ?= 12
NUM_THREADS_fcc_top ?= 8
threads = $(or $(NUM_THREADS_$(1)),$(NUM_THREADS))
# The tile's route stage and ECO spend most of their time in detailed
# routing (1 h 19 min and 3 h 38 min on four, R85 and R83) and run alone,
# so they take every core of the fifteen.
ROUTE_THREADS_fcc_tile ?= 15
route_threads = $(or $(ROUTE_THREADS_$(1)),$(call threads,$(1)))
BUILD := build
LEVELS := fcc_tile fcc_alloc fcc_top
PARTITIONS := fcc_tile fcc_alloc
PLATFORM := $(FLOW_HOME)/platforms/asap7
export TMPDIR ?= /tmp

# Cell libraries, LVT first: the first Vt gives the flops and the clock
# buffers. The kit's Liberty is unpacked once into the build folder.
VTS := LVT RVT SLVT
LIB_DIR := $(BUILD)/lib
lib_files = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SLOW := $(call lib_files,SS)
LIB_TYPICAL := $(call lib_files,TT)
LIB_FAST := $(call lib_files,FF)
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach m,$(MACROS),$(PLATFORM)/lib/NLDM/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach t,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)

# The kit bars the fractional drives and the scan and gate cells from
# mapping. DFFHQx4 has no scan twin, and the latches and negative or
# asynchronous flops have no use here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export NUM_THREADS PLATFORM TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS DONT_USE
export LIB_SLOW LIB_TYPICAL LIB_FAST

# RTL by level
RTL_SHARED := rtl/fcc_pkg.sv rtl/fcc_sync.sv rtl/fcc_reset_sync.sv rtl/fcc_clock_gate.sv
RTL_fcc_tile := $(RTL_SHARED) rtl/fcc_sram_128x64.sv rtl/fcc_sram_64x64.sv \
  $(sort $(wildcard rtl/fcc_tile*.sv rtl/fcc_pool*.sv))
RTL_fcc_alloc := $(RTL_SHARED) rtl/fcc_sram_128x64.sv \
  $(sort $(wildcard rtl/fcc_alloc*.sv rtl/fcc_ledger*.sv))
RTL_fcc_top := rtl/fcc_pkg.sv $(filter-out rtl/fcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_fcc_top := $(PARTITIONS)

# Constraints by level; the flow reads flow.sdc only
SDC_fcc_tile ?= constraints/fcc_tile/flow.sdc
SDC_fcc_alloc ?= constraints/fcc_alloc/flow.sdc
SDC_fcc_top ?= constraints/fcc_top/flow.sdc

# Synthesis: slow corner, delay target below the 1,111 ps period so that
# the netlist leaves room for wires, scan and the clock tree.
SYNTH_SETTINGS = ABC_DELAY_PS=900 ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 \
  DFF_LIB=$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  TIEHI="TIEHIx1_ASAP7_75t_L H" TIELO="TIELOx1_ASAP7_75t_L L" MIN_BUF="BUFx2_ASAP7_75t_L A Y"

# ABC script by level. The delay script's three rounds of restructuring
# grow the tile's pending table around the pick path and leave its
# placement too crowded to route; the tile is mapped with structural
# choices and sizing alone, which still meets its clock after the tree.
ABC_SCRIPT_fcc_tile := flow/abc_area.script
abc_script = $(or $(ABC_SCRIPT_$(1)),flow/abc_speed.script)

# Floorplan: utilization of the partitions, top channels. Both partitions
# start at the requirements' 54%, the tile's north routing channel
# included in its core.
# FLOORPLAN_SETTINGS takes the level from the caller's loop variable.
UTILIZATION_fcc_tile := 0.54
UTILIZATION_fcc_alloc := 0.54
UTILIZATION_fcc_top := 0.54
CHANNEL_UM := 12
# The top's plain channel between the north and south tiles carries no pins
# and no top cells, so it is narrower than the 12 um that the tile's shape is
# derived with. At 6.5 um (6.48 after rounding to rows) the die keeps
# 406.08 x 203.04 um with the 97.2 um tile.
CHANNEL_UM_fcc_top := 6.5
floorplan_settings = UTILIZATION=$(UTILIZATION_$(1)) CHANNEL_UM=$(or $(CHANNEL_UM_$(1)),$(CHANNEL_UM))
FLOORPLAN_SETTINGS = $(call floorplan_settings,$(level))

# Placement: density and margins. The target density stays 0.08 over the
# starting utilization, except in the tile, whose macros, keep-outs, north
# channel and blocked corner leave its cells about 0.7 of the rows that
# remain, with the placer's padding counted.
PLACE_DENSITY_fcc_tile := 0.70
PLACE_DENSITY_fcc_alloc := 0.62
PLACE_DENSITY_fcc_top := 0.62

# Placer modes beyond timing-driven, and cell padding in sites. At the top
# the routability iterations reverted to their snapshot each time, since
# its hot spots lie at fixed pins, and in two scratch runs the placer
# diverged (GPL-0307, GPL-0305). The tile places without padding: with one
# site on each side its padded cells took 85% of the free rows, so the
# routability passes found no room to spread the crowded middle and packed
# the rest to a target density of 0.97 instead (R38), and its detailed
# routing did not converge.
GPL_ARGS_fcc_tile := -routability_driven
GPL_ARGS_fcc_alloc := -routability_driven -pad_left 1 -pad_right 1
GPL_ARGS_fcc_top := -pad_left 1 -pad_right 1
place_settings = PLACE_DENSITY=$(PLACE_DENSITY_$(1)) SETUP_MARGIN_NS=0.01 SLVT_LIMIT=0.35 WIRE_RC_SCALE="$(WIRE_RC_SCALE_$(1))"

# Signal wire of the placement estimate, as factors on the kit's resistance
# and capacitance. On the tile's R72 route database the estimate read
# -11 ps of setup in functional mode where the extraction read -145 ps
# (TNS -0.1 ns against -23 ns). Over 1,200 sampled nets the extraction
# carried 1.3 to 1.5 times the estimate's capacitance on nets over 20 um
# and 1.5 to 1.7 times its resistance. With factors of 1.30 and 1.35 the
# estimate reads -137 ps (TNS -28 ns) on the same database (scratch timing
# runs on R72; 1.25 and 1.35 read -129 ps, 1.45 and 1.30 read -147 ps). The
# placement and clock tree stages repair on this estimate.
WIRE_RC_SCALE_fcc_tile := 1.30 1.35

# Fanout limit of the placement's electrical repair. The tile's routed
# setup misses ran through buffer trees that this repair had built: the
# reset tree's nets of fanout 18, 19 and 39 took 73, 90 and 132 ps of wire
# delay at the route stage, and the pick's select net of fanout 53 took
# 143 ps, with 426 ps of slew at its far loads (R60, R68). The global
# route's estimate read such nets light (R59), so the tile splits every
# net above 16 loads. A wire limit of 50 um as well put 2,796 buffers on
# 1,686 nets and took the placement's setup from -170 to -278 ps before
# repair (trial), and the repair warned that under 151 um a limit adds
# delay, so the wire length is left to the slew limit.
MAX_FANOUT_fcc_tile := 16
MAX_WIRE_LENGTH_UM_fcc_tile :=
repair_limits = MAX_FANOUT=$(MAX_FANOUT_$(1)) MAX_WIRE_LENGTH_UM=$(MAX_WIRE_LENGTH_UM_$(1))
MACRO_HOLD_DEPTH_fcc_tile := 1
MACRO_HOLD_DEPTH_fcc_alloc := 0
MACRO_HOLD_DEPTH_fcc_top := 0
TOP_LAYER_fcc_tile := M5
TOP_LAYER_fcc_alloc := M5
TOP_LAYER_fcc_top := M7
BUFFER_PORTS_fcc_tile := 1
BUFFER_PORTS_fcc_alloc := 1
BUFFER_PORTS_fcc_top := 1

# Clock tree: LVT buffers, and one insertion delay for both partitions
# (slow corner, port to register clock pins), which the top's tree is
# balanced against. The top has no target of its own.
cts_settings = CLOCK_BUFFER=BUFx12_ASAP7_75t_L SETUP_MARGIN_NS=0.01 HOLD_MARGIN_NS=$(or $(CTS_HOLD_MARGIN_NS_$(1)),0.010) WIRE_RC_SCALE="$(WIRE_RC_SCALE_$(1))"
# The top repairs hold to 20 ps once its tree is built, on placement
# parasitics: its routed hold read -20 ps at FF where the global route's
# estimate had met 15 ps (R50), and a 40 ps margin at the route stage
# stopped there, since each hold buffer that it put in routed the design's
# dirty nets again (R52, stopped after 45 minutes on 3,924 endpoints). At
# 40 ps here the repair reached its buffer limit (RSZ-0060, 4,012 buffers,
# worst hold +23.5 ps against the margin).
CTS_HOLD_MARGIN_NS_fcc_top := 0.020
LATENCY_TARGET_PS_fcc_tile := 300
LATENCY_TARGET_PS_fcc_alloc := 300
LATENCY_TARGET_PS_fcc_top := 0

# Routing: share of each layer's tracks held back in global routing, the
# setup slack below which detailed routing does not start, its iterations.
# The tile holds back less than the other levels, most of all on M5, which
# carries under a quarter of its tracks there, so that wires round the
# north-row macros can take it. The top holds back nothing on M6 and M7:
# left unset, the global router took 28% and 32% of them, and over the
# partitions, whose M2 to M5 it may not use, it then counted three M6
# tracks in each 0.57 um cell. The pass-through bus, which crosses the
# tiles on M6, overflowed there, and the congestion passes sent 495 of
# the 1,440 nets wider than 100 um round through the plain channel and the
# edge strips on M2 to M5, up to 250 um of M2 with 900 ps of slew (R50).
# With M6 and M7 at 0, 320 went round (probe on the R50 tree database).
LAYER_ADJUSTMENTS_fcc_tile := M2 0.20 M3 0.20 M4 0.20 M5 0.10
LAYER_ADJUSTMENTS_fcc_alloc := M2 0.25 M3 0.25 M4 0.25 M5 0.25
LAYER_ADJUSTMENTS_fcc_top := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.0
# The global-route stage (flow/grt.tcl) takes grt_settings, detailed
# routing (flow/route.tcl) drt_settings, and the ECOs both.
grt_settings = LAYER_ADJUSTMENTS="$(LAYER_ADJUSTMENTS_$(1))" LAYER_RC_SCALE="$(LAYER_RC_SCALE_$(1))" GR_OVERFLOW_LIMIT=$(GR_OVERFLOW_LIMIT_$(1)) GR_ARGS="$(GR_ARGS_$(1))" \
  REPAIR_DESIGN_ARGS="$(REPAIR_DESIGN_ARGS_$(1))" ROUTE_REPAIR=$(ROUTE_REPAIR_$(1)) ROUTE_REROUTE=$(ROUTE_REROUTE_$(1)) \
  ROUTE_WNS_LIMIT_NS=$(ROUTE_WNS_LIMIT_NS_$(1)) SETUP_MARGIN_NS=0.01 HOLD_MARGIN_NS=$(ROUTE_HOLD_MARGIN_NS_$(1))
drt_settings = DRT_END_ITERATION=$(or $(DRT_END_ITERATION_$(1)),64)
route_settings = $(call grt_settings,$(1)) $(call drt_settings,$(1))

# Detailed-routing passes of the route stage. The tile's route stage stops
# after its seventh pass, and its ECO (flow/eco_keep.tcl) routes on from
# those wires in rounds that each start the router's schedule again. Run on
# in one stage, the tile's passes from the twelfth on took 13 to 19 minutes
# each on one core, with 187 violations left after the seventeenth (R87);
# a new run on the wires of the seventh pass left 88 after 17 passes of up
# to 8 minutes (R85c).
DRT_END_ITERATION_fcc_tile := 6

# Setup that detailed routing may start on. The tile's and the top's are
# looser, so that their first pass goes on to GDS and sign-off with the
# miss listed. The top's repaired global route read -0.113 ns on the
# pass-through inputs, whose port wires cross a tile with no room for a
# buffer (run R33).
ROUTE_WNS_LIMIT_NS_fcc_tile := -0.150
ROUTE_WNS_LIMIT_NS_fcc_alloc := -0.050
ROUTE_WNS_LIMIT_NS_fcc_top := -0.150

# Hold margin of the repair at global route. Until R45 the flow passed its
# margins in ns to repair_timing, which reads them in ps, so every stage
# repaired to zero. The tile and the top pass their routed databases on
# without a hold ECO. At 25 ps the tile's tree stage had 5,205 endpoints to
# mend at the fast corner, against 1,338 at 10 ps (R38 tree, placement
# parasitics), and each buffer lands in its most crowded region, so the
# tile takes 10 ps. The top's first route on the new outline met hold
# with 15 ps on the global route's estimate (+3 ps after repair) and read
# -20 ps at FF once extracted, on the pass-through inputs into stations
# whose leaf clock buffers drive long wires; its ECO swaps Vt only, which
# took that to -10.8 ps (R50). At 40 ps here, each hold buffer routed the
# dirty nets again and the stage had not ended after 45 minutes (R52), so
# the top repairs hold to 20 ps after its clock tree instead
# (CTS_HOLD_MARGIN_NS) and keeps 15 ps here.
ROUTE_HOLD_MARGIN_NS_fcc_tile := 0.010
ROUTE_HOLD_MARGIN_NS_fcc_alloc := 0.010
ROUTE_HOLD_MARGIN_NS_fcc_top := 0.015

# Margins of the electrical repair at global route. Extraction read slews
# up to 427 ps on the tile's repaired nets against the 320 ps limit (run
# R20), so the repair leaves 20% of slew and 10% of capacitance.
REPAIR_DESIGN_ARGS_fcc_tile := -slew_margin 20 -cap_margin 10
REPAIR_DESIGN_ARGS_fcc_alloc := -slew_margin 20 -cap_margin 10
REPAIR_DESIGN_ARGS_fcc_top := -slew_margin 20 -cap_margin 10

# Extra options of the route stage's global routes. Without
# -resistance_aware the tile's first route read setup -0.236 ns at the slow
# corner, against -0.066 ns with it (run R21). With it, the incremental
# route inside the tile's repair_design stopped three times (GRT-0183, heap
# underflow in the 3D maze), so the tile repairs without the incremental
# route and then routes every net again from scratch (ROUTE_REROUTE full).
# On a scratch copy that took setup from -0.047 to -0.024 ns with no
# overflow and no slew violation left (run R30). The same stop came back
# in setup repair on the fanout-limited placement (R72), so the tile now
# repairs on a plain first route and passes the option to the reroute
# alone, whose guides detailed routing follows.
# The tile's reroute also gives the tenth of its nets with the worst
# slack their way first in its congestion passes. Without that, R90's
# reroute laid net10975 of the pick path, whose two pins are 77 um apart,
# over 202 um round the crowded middle (41.1 fF extracted, 115 ps of wire
# delay and 120 ps more in its load), and other pick nets at two to three
# times their length; with -critical_nets_percentage 10 the same reroute
# laid it over 109 um (probe on R90's grt.odb).
GR_ARGS_fcc_tile := -resistance_aware -critical_nets_percentage 10
ROUTE_REPAIR_fcc_tile := 1
ROUTE_REPAIR_fcc_alloc := 1
ROUTE_REPAIR_fcc_top := 1
ROUTE_REROUTE_fcc_tile := full
ROUTE_REROUTE_fcc_alloc := incremental
ROUTE_REROUTE_fcc_top := incremental
GR_ARGS_fcc_alloc :=
GR_ARGS_fcc_top :=

# Layer resistance and capacitance of the global route's estimate, as
# factors on the kit's figures (flow/layer_rc.tcl), for the repair at
# global route. On the tile's R90 route stage the kit's figures read setup
# 106 ps better than the extraction on average over the 500 worst
# endpoints (62 ps in the median), and the extraction carried 1.18 to 1.24
# times their wire capacitance on nets over 10 um; scaled by 1.2 they read
# 19 ps worse on average (5 ps better in the median) (scripts/
# rc_calibration.tcl and .py). On the allocator the kit's figures read 16
# ps worse than its extraction, and it keeps them. Until R90 the tile's
# pre-route hook raised M2 to M5's capacitance by a quarter with
# set_layer_rc -capacitance alone, which set their resistance to zero in
# the estimate and in the database's layers, so that the repair saw no
# wire resistance and the resistance-aware reroute had none to weigh.
LAYER_RC_SCALE_fcc_tile := 1.2 1.2
LAYER_RC_SCALE_fcc_alloc :=
LAYER_RC_SCALE_fcc_top :=

# Global-route overflow that detailed routing may start on
GR_OVERFLOW_LIMIT_fcc_tile := 0
GR_OVERFLOW_LIMIT_fcc_alloc := 0
GR_OVERFLOW_LIMIT_fcc_top := 0

# Timing ECO on the routed database: hold margin at the fast corner and
# setup margin at the slow one, in ns. The ECO scripts scale them to the
# constraints' ps, which repair_timing reads its margins in; until R41 they
# went in unscaled and so meant almost nothing. The allocator repairs hold
# to 5 ps (at 25 ps the repair put in 2,729 buffers and then stopped on a
# signal 11 in setup repair), the register files' input pins to 25 ps (at
# 0.4 ps in the flow one missed by 0.3 ps in sign-off, R39), and setup to
# 20 ps, since routing every net again took 10 ps from a ledger macro's
# read-modify-write path, which missed by 5 ps in sign-off (R41).
# The ECO routes every wire again, which took the tile's detailed routing
# 1 h 40 min on four threads (R32). The tile's R46 routed database read
# -111 ps of setup and 261 slew and capacitance misses (up to 584 ps) on
# long buffered nets, against -16 ps and none at global route, so the tile
# takes the full ECO with electrical repair first (ECO_REPAIR_DESIGN). The
# top does the same with its incremental route: its routed database kept
# 52 slew misses where the estimate had met the limit with 20% to spare
# (extraction read up to 45% more slew on 145 um nets). With a 10% slew
# margin the ECO left 8 misses (R64, up to 337 ps, all on 145 um nets that
# its reroute laid slower than the extraction it had repaired on), so it
# keeps 25%.
# ECO_REPAIR_<level>=0 on the make command line passes the routed database
# on without repair, for a build of the top on a partition's route stage.
ECO_REPAIR_fcc_tile ?= 1
ECO_REPAIR_fcc_alloc ?= 1
ECO_REPAIR_fcc_top ?= 1
# The tile and the top keep their route stage's wires in the ECO and lay
# again only the nets that it changes (flow/eco_keep.tcl). The tile's full
# reroute after its repair did not settle (R85), and the top's took 27
# minutes a pass. On the allocator's route stage of 89b9d7c the same ECO
# laid 173 changed nets again in four passes to no violation, with setup
# +22 ps and hold +10 ps extracted (probe R86a).
ECO_SCRIPT_fcc_tile := flow/eco_keep.tcl
ECO_SCRIPT_fcc_alloc := flow/eco.tcl
ECO_SCRIPT_fcc_top := flow/eco_keep.tcl
ECO_SOURCES_fcc_tile := flow/eco_repair.tcl flow/eco_passes.sh flow/eco_route.sh flow/eco_route.tcl
ECO_SOURCES_fcc_alloc := flow/eco_repair.tcl
ECO_SOURCES_fcc_top := flow/eco_repair.tcl flow/eco_passes.sh flow/eco_route.sh flow/eco_route.tcl
# The ECO that keeps the wires leaves its changed nets open, and
# flow/eco_route.sh routes them in rounds of detailed routing. The driver
# flow/eco_passes.sh runs both in ECO_PASSES passes, each repairing on the
# extraction of the one before. Its repair times the nets that it changes
# at no wire or at their old extracted parasitics, and in R89 the tile's
# changed nets, routed around the kept wires, ran two to three times their
# half-perimeter, where its one pass could not see them; a second pass
# repairs on their routed wires.
ECO_DRIVER_fcc_tile := flow/eco_passes.sh
ECO_DRIVER_fcc_top := flow/eco_passes.sh
# The ECO that keeps the wires routes its changed nets globally with no
# tracks held back, since the kept wires take theirs (ECO_LAYER_ADJUSTMENTS),
# and allows up to 100 overflowed edges (ECO_GR_OVERFLOW_LIMIT), which the
# detailed router, free to move kept wires where it works, can clear:
# with the route stage's reserve the tile's ECO route left 3,129 overflow
# and stopped the stage, and with none 27 (R88).
# The tile's ECO routes in one round of 17 passes (DRT_END_ITERATION=16);
# in the router's own schedule the eighteenth pass takes new costs, and on
# R85's ECO and R85c it sent the count from 698 to 3,955 and from 88 to
# 184. The round leaves 88 violations, 76 of them in one spot of
# about 4 x 4 um at the north end of stage macro 3's pin edge, and a second
# round, which starts the schedule again, took them only to 87 in its first
# five passes of about 5 minutes each (R89), so ECO_DRT_ROUNDS is 1 there.
# The top routes in one round.
# Where the ECO's global route leaves overflow, the kept nets whose pins
# span an overflowed cell, widened by ECO_RIPUP_MARGIN_UM, are opened too
# and everything open is routed globally again, up to ECO_RIPUP_ROUNDS
# times (flow/eco_keep.tcl): the 23 overflowed edges of R89's tile ECO
# left 76 of its 88 violations in one spot.
# The ECO moves no register: R89's tile ECO moved five maintenance read
# registers towards their output buffers on the routed database, the
# repair saw their new wires at their old extracted parasitics, and their
# paths then missed by up to 0.513 ns (flow/retired/eco_move_registers.tcl).
ECO_SETTINGS_fcc_tile := DRT_END_ITERATION=16 ECO_PASSES=2 ECO_DRT_ROUNDS=1 ECO_LAYER_ADJUSTMENTS="M2 0 M3 0 M4 0 M5 0" ECO_GR_OVERFLOW_LIMIT=100 ECO_RIPUP_ROUNDS=3 ECO_RIPUP_MARGIN_UM=1.0 ECO_REPAIR_DESIGN=1 ECO_REPAIR_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_HOLD_MARGIN_NS=0.010 ECO_MACRO_HOLD_MARGIN_NS=0.020 ECO_SETUP_MARGIN_NS=0.020
ECO_SETTINGS_fcc_alloc := ECO_REPAIR_DESIGN=0 ECO_HOLD_MARGIN_NS=0.005 ECO_MACRO_HOLD_MARGIN_NS=0.025 ECO_SETUP_MARGIN_NS=0.020
ECO_SETTINGS_fcc_top := ECO_PASSES=2 ECO_DRT_ROUNDS=1 ECO_LAYER_ADJUSTMENTS="M2 0 M3 0 M4 0 M5 0 M6 0 M7 0" ECO_GR_OVERFLOW_LIMIT=100 ECO_RIPUP_ROUNDS=3 ECO_RIPUP_MARGIN_UM=1.0 ECO_REPAIR_DESIGN=1 ECO_REPAIR_DESIGN_ARGS="-slew_margin 25 -cap_margin 20" ECO_HOLD_MARGIN_NS=0.015 ECO_MACRO_HOLD_MARGIN_NS=0.020 ECO_SETUP_MARGIN_NS=0.005

# Finish: the last repair by Vt swaps on the routed wires (flow/eco_vt.tcl),
# where a level sets its setup margin, in ns, with the hold kept at every
# swapped cell. The tile's repaired ECO still read -28.8 ps on its output
# budget before routing (R48), and a Vt swap moves no wire. The top's
# pass-through nets are held from the ECO's buffering, so their hold is
# kept by Vt swaps here. The allocator passes without.
VT_ECO_SETUP_MARGIN_NS_fcc_tile := 0.010
VT_ECO_SETUP_MARGIN_NS_fcc_alloc :=
VT_ECO_SETUP_MARGIN_NS_fcc_top := 0.005
VT_ECO_HOLD_GUARD_NS := 0.010
vt_eco_settings = VT_ECO_SETUP_MARGIN_NS="$(VT_ECO_SETUP_MARGIN_NS_$(1))" VT_ECO_HOLD_GUARD_NS=$(VT_ECO_HOLD_GUARD_NS)

# Finish: fill cells of every Vt, since the filler keeps each gap's implant
# (DPL-0050 with LVT alone), and the macros that have no layout
FILL_CELLS := $(foreach t,L R SL,FILLERxp5_ASAP7_75t_$(t) FILLER_ASAP7_75t_$(t))
GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(foreach t,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
GDS_fcc_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

.PHONY: help place final signoff ci model FORCE
help:
	@echo "make STAGE-LEVEL, STAGE one of synth floorplan global scan place cts grt route eco finish views"
	@echo "             and LEVEL one of $(LEVELS)"
	@echo "make place   all levels through placement, partitions first"
	@echo "make final   all levels to GDS, partitions first with their views"
	@echo "make signoff clean rebuild of every level, sign-off runs and own checks"
	@echo "make ci      the checks run on every landing"
	@echo "make model   protocol model checks"
	@echo "make handoff hand-off views of the final build and its sign-off runs, into build/handoff"

# unpacked Liberty
$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then zcat $(PLATFORM)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@; fi

# Each stage is redone when the content of its inputs changes. The .sum
# file holds their hashes and is rewritten only when one of them differs,
# and a stage's output depends on its .sum alone.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Power grid: partitions end on M5, the top carries the M8 and M9 mesh
PDN_fcc_tile := flow/pdn_block.tcl
PDN_fcc_alloc := flow/pdn_block.tcl
PDN_fcc_top := flow/pdn_top.tcl

# The tile widens the 15 M5 straps that cross its macros to 0.408 um, with
# a via onto each M4 bar every 0.12 um across them. The sign-off ir check
# on a copy of the routed tile read 1.17% (VDD) and 1.36% (VSS) at the
# north-row macros, and 0.67% and 0.63% with its grid redrawn this way
# (run R35). No tile has been built with it yet.
PDN_SETTINGS_fcc_tile := MACRO_STRAP_WIDTH=0.408
PDN_SETTINGS_fcc_alloc :=
PDN_SETTINGS_fcc_top :=

# The top is floorplanned against the partitions' abstracts and timed
# against their Liberty views.
VIEWS_fcc_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
VIEW_LIBS_fcc_top := $(foreach p,$(PARTITIONS),$(foreach c,slow typical fast,$(BUILD)/$(p)/$(p)_$(c).lib))
ENV_fcc_top := PARTITION_VIEWS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p))"

define level_rules
.PHONY: synth-$(1) floorplan-$(1) global-$(1) scan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) finish-$(1) views-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
global-$(1): $(BUILD)/$(1)/global.odb
scan-$(1): $(BUILD)/$(1)/scan.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
grt-$(1): $(BUILD)/$(1)/grt.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
finish-$(1): $(BUILD)/$(1)/final.gds
views-$(1): $(BUILD)/$(1)/$(1).lef

$(BUILD)/$(1)/synth.sum: FORCE
	$$(call record_inputs,$$(RTL_$(1)) flow/synth.tcl $$(call abc_script,$(1)),$$(SYNTH_SETTINGS) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum | $$(LIB_SLOW)
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) RTL="$$(RTL_$(1))" BLACKBOXES="$$(BLACKBOXES_$(1))" \
	  ABC_SCRIPT=$$(call abc_script,$(1)) $$(SYNTH_SETTINGS) yosys -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v $$(VIEWS_$(1)) FORCE
	$$(call record_inputs,$(BUILD)/$(1)/synth.v $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/report.tcl flow/floorplan.py flow/plan_$(1).py flow/fplib.py $$(PDN_$(1)) flow/scan_swap.py \
	  $$(VIEWS_$(1)),$$(strip $$(call floorplan_settings,$(1)) $$(PDN_SETTINGS_$(1))))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum | $$(LIB_SLOW) $$(LIB_FAST)
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) PDN=$$(PDN_$(1)) $$(PDN_SETTINGS_$(1)) $$(call floorplan_settings,$(1)) \
	  NUM_THREADS=$$(call threads,$(1)) openroad -python -exit -threads $$(call threads,$(1)) flow/floorplan.py > $(BUILD)/$(1)/logs/floorplan.log

$(BUILD)/$(1)/global.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/floorplan.odb $$(VIEW_LIBS_$(1)) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/global.tcl,$$(call place_settings,$(1)) $$(TOP_LAYER_$(1)) $$(BUFFER_PORTS_$(1)) \
	  $$(MACRO_HOLD_DEPTH_$(1)) $$(GPL_ARGS_$(1)))

$(BUILD)/$(1)/global.odb: $(BUILD)/$(1)/global.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(call place_settings,$(1)) \
	  TOP_LAYER=$$(TOP_LAYER_$(1)) BUFFER_PORTS=$$(BUFFER_PORTS_$(1)) MACRO_HOLD_DEPTH=$$(MACRO_HOLD_DEPTH_$(1)) \
	  GPL_ARGS="$$(GPL_ARGS_$(1))" NUM_THREADS=$$(call threads,$(1)) openroad -exit -no_init -threads $$(call threads,$(1)) flow/global.tcl > $(BUILD)/$(1)/logs/global.log

$(BUILD)/$(1)/scan.sum: $(BUILD)/$(1)/global.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/global.odb flow/scan_stitch.py,)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.sum
	$$(ENV_$(1)) NUM_THREADS=$$(call threads,$(1)) openroad -python -exit -threads $$(call threads,$(1)) flow/scan_stitch.py $(1) \
	  $(BUILD)/$(1)/global.odb $(BUILD)/$(1)/scan.odb > $(BUILD)/$(1)/logs/scan.log

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/scan.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/scan.odb $$(VIEW_LIBS_$(1)) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/wire_rc.tcl flow/place.tcl flow/report.tcl flow/timing.tcl flow/picture.py \
	  $$(dir $$(SDC_$(1)))func.sdc,$$(call place_settings,$(1)) $$(call repair_limits,$(1)) $$(TOP_LAYER_$(1)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(call place_settings,$(1)) $$(call repair_limits,$(1)) TOP_LAYER=$$(TOP_LAYER_$(1)) \
	  NUM_THREADS=$$(call threads,$(1)) openroad -exit -no_init -threads $$(call threads,$(1)) flow/place.tcl > $(BUILD)/$(1)/logs/place.log
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) FUNC_SDC=$$(dir $$(SDC_$(1)))func.sdc WIRE_RC_SCALE="$$(WIRE_RC_SCALE_$(1))" \
	  NUM_THREADS=$$(call threads,$(1)) openroad -exit -no_init -threads $$(call threads,$(1)) flow/timing.tcl > $(BUILD)/$(1)/logs/timing.log
	$$(ENV_$(1)) DEF=$(BUILD)/$(1)/place.def PICTURE=$(BUILD)/$(1)/place.png klayout -b -r flow/picture.py > $(BUILD)/$(1)/logs/picture.log

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/place.odb $$(VIEW_LIBS_$(1)) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/wire_rc.tcl flow/cts.tcl flow/latency.tcl flow/stage_report.tcl \
	  $$(wildcard flow/hooks/$(1)_pre_cts.tcl flow/hooks/$(1)_post_cts.tcl),$$(call cts_settings,$(1)) $$(LATENCY_TARGET_PS_$(1)) $$(TOP_LAYER_$(1)))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(call cts_settings,$(1)) \
	  LATENCY_TARGET_PS=$$(LATENCY_TARGET_PS_$(1)) TOP_LAYER=$$(TOP_LAYER_$(1)) \
	  NUM_THREADS=$$(call threads,$(1)) openroad -exit -no_init -threads $$(call threads,$(1)) flow/cts.tcl > $(BUILD)/$(1)/logs/cts.log

$(BUILD)/$(1)/grt.sum: $(BUILD)/$(1)/cts.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/cts.odb $$(VIEW_LIBS_$(1)) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/grt.tcl flow/layer_rc.tcl flow/stage_report.tcl \
	  $$(wildcard flow/hooks/$(1)_pre_route.tcl flow/hooks/$(1)_bumps.tcl),$$(call grt_settings,$(1)) $$(TOP_LAYER_$(1)))

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(call grt_settings,$(1)) TOP_LAYER=$$(TOP_LAYER_$(1)) \
	  NUM_THREADS=$$(call route_threads,$(1)) openroad -exit -no_init -threads $$(call route_threads,$(1)) flow/grt.tcl > $(BUILD)/$(1)/logs/grt.log

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/grt.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/grt.odb $$(VIEW_LIBS_$(1)) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/route.tcl flow/stage_report.tcl,$$(call drt_settings,$(1)) $$(LATENCY_TARGET_PS_$(1)) $$(TOP_LAYER_$(1)))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(call drt_settings,$(1)) TOP_LAYER=$$(TOP_LAYER_$(1)) \
	  LATENCY_TARGET_PS=$$(LATENCY_TARGET_PS_$(1)) NUM_THREADS=$$(call route_threads,$(1)) openroad -exit -no_init -threads $$(call route_threads,$(1)) flow/route.tcl > $(BUILD)/$(1)/logs/route.log

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/route.odb $$(VIEW_LIBS_$(1)) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl $$(ECO_SCRIPT_$(1)) $$(ECO_SOURCES_$(1)) flow/stage_report.tcl,$$(call route_settings,$(1)) \
	  $$(ECO_SETTINGS_$(1)) ECO_REPAIR=$$(ECO_REPAIR_$(1)) $$(TOP_LAYER_$(1)))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(call route_settings,$(1)) $$(ECO_SETTINGS_$(1)) \
	  ECO_REPAIR=$$(ECO_REPAIR_$(1)) TOP_LAYER=$$(TOP_LAYER_$(1)) NUM_THREADS=$$(call route_threads,$(1)) \
	  $$(if $$(ECO_DRIVER_$(1)),bash $$(ECO_DRIVER_$(1)) > $(BUILD)/$(1)/logs/eco_passes.log,openroad -exit -no_init -threads $$(call route_threads,$(1)) $$(ECO_SCRIPT_$(1)) > $(BUILD)/$(1)/logs/eco.log)

$(BUILD)/$(1)/finish.sum: $(BUILD)/$(1)/eco.odb $$(GDS_$(1)) FORCE
	$$(call record_inputs,$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.spef $$(GDS_$(1)) $$(VIEW_LIBS_$(1)) $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/finish.tcl flow/eco_vt.tcl flow/stage_report.tcl flow/gds.py flow/layout_picture.py,$$(FILL_CELLS) $$(GDS_ALLOW_EMPTY) \
	  $$(call vt_eco_settings,$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/finish.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) FILL_CELLS="$$(FILL_CELLS)" $$(call vt_eco_settings,$(1)) \
	  NUM_THREADS=$$(call threads,$(1)) openroad -exit -no_init -threads $$(call threads,$(1)) flow/finish.tcl > $(BUILD)/$(1)/logs/finish.log
	$$(ENV_$(1)) LEVEL=$(1) DEF=$(BUILD)/$(1)/final.def GDS=$$@ GDS_FILES="$$(CELL_GDS) $$(GDS_$(1))" \
	  GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' klayout -b -r flow/gds.py > $(BUILD)/$(1)/logs/gds.log
	LAYOUT=$$@ PICTURE=$(BUILD)/$(1)/final.png \
	  klayout -b -r flow/layout_picture.py > $(BUILD)/$(1)/logs/final_picture.log

# A partition's abstract and its Liberty for each corner, from the final
# database with its extracted parasitics
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.gds FORCE
	$$(call record_inputs,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/views.tcl,)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.sum | $$(LIB_TYPICAL)
	for corner in slow typical fast; do \
	  $$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) CORNER=$$$$corner SDC_FOR_VIEWS=1 \
	    NUM_THREADS=$$(call threads,$(1)) openroad -exit -no_init -threads $$(call threads,$(1)) flow/views.tcl > $(BUILD)/$(1)/logs/views_$$$$corner.log; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top's floorplan needs the partitions' views, so it also builds them.
place:
	$(MAKE) place-fcc_tile
	$(MAKE) place-fcc_alloc
	$(MAKE) place-fcc_top

# The partitions are built side by side, the tile on its own threads and
# the allocator on NUM_THREADS.
final:
	$(MAKE) -j2 views-fcc_tile views-fcc_alloc
	$(MAKE) finish-fcc_top

# Sign-off: every level from an empty build folder to GDS, then the
# sign-off command on each and the own checks. The partitions' sign-off
# runs go on while the top is built, and the top's comes last, since its
# check of its levels reads theirs. A level whose build fails is listed
# and the others go on, and the sign-off command still runs on it, so
# that its verdict lists what it lacks; the top is not built on a
# partition that failed. The whole list of misses comes out of one run,
# and the target fails at the end.
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_JOBS_fcc_top ?= 10
SIGNOFF_FAILED := $(BUILD)/signoff/failed
.PHONY: $(addprefix signoff-level-,$(LEVELS)) $(addprefix signoff-build-,$(LEVELS))
signoff:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) signoff/fcc_tile signoff/fcc_alloc signoff/fcc_top) $(SIGNOFF_FAILED)
	mkdir -p $(BUILD)/signoff
	touch $(SIGNOFF_FAILED)
	$(MAKE) -j2 $(addprefix signoff-build-,$(PARTITIONS))
	$(MAKE) -j3 $(addprefix signoff-level-,$(PARTITIONS)) signoff-build-fcc_top
	$(MAKE) signoff-level-fcc_top
	$(MAKE) checks || echo checks >> $(SIGNOFF_FAILED)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

$(addprefix signoff-build-,$(PARTITIONS)): signoff-build-%:
	$(MAKE) views-$* || echo "$*-build" >> $(SIGNOFF_FAILED)

signoff-build-fcc_top:
	if grep -q -- '-build$$' $(SIGNOFF_FAILED); then echo "fcc_top-build (not started: $$(grep -- '-build$$' $(SIGNOFF_FAILED) | tr '\n' ' '))" >> $(SIGNOFF_FAILED); \
	else $(MAKE) finish-fcc_top || echo "fcc_top-build" >> $(SIGNOFF_FAILED); fi

$(addprefix signoff-level-,$(LEVELS)): signoff-level-%:
	signoff run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) --out $(BUILD)/signoff/$* \
	  || echo $* >> $(SIGNOFF_FAILED)

model:
	$(MAKE) -C model model

# Checks run on every landing. Each step is a target of its own and prints
# "CI PASS step" when it gets through; .ci/run counts them.
CI_STEPS := $(foreach level,$(LEVELS),bench-$(level)) mutants-fcc_top coverage-fcc_top flow-fcc_tile \
  $(foreach level,$(LEVELS),early-$(level)) floorplan-check floorplan-check-test \
  model-test xcheck xcheck-test slvt-test flat-timing-log-test test-doc eco-route-test
.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci-steps:
	@echo $(CI_STEPS)
ci: $(addprefix ci-,$(CI_STEPS))

$(foreach level,$(LEVELS),ci-bench-$(level)): ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-bench-$*
	@echo "CI PASS bench-$*"

# The partitions stand in the top's bench, so one mutant run covers them.
ci-mutants-fcc_top:
	signoff run signoff/fcc_top.toml --only mutants -j 8 --out $(BUILD)/signoff/ci-mutants
	@echo "CI PASS mutants-fcc_top"

# Coverage of every run together, judged on the top's bench
ci-coverage-fcc_top:
	signoff run signoff/fcc_top.toml --only coverage -j 2 --out $(BUILD)/signoff/ci-coverage
	@echo "CI PASS coverage-fcc_top"

ci-model-test:
	python3 -m pytest -q model
	@echo "CI PASS model-test"

ci-xcheck: xcheck
	@echo "CI PASS xcheck"

# The SLVT count's planted-fault test, the one own-check test that needs no layout
ci-slvt-test: check-test-slvt
	@echo "CI PASS slvt-test"

# The flat timing script's reading of the timer's messages, on planted logs
ci-flat-timing-log-test: check-test-flat-timing-log
	@echo "CI PASS flat-timing-log-test"

# The product-test tables against the file that the simulations read
ci-test-doc: check-test-doc
	@echo "CI PASS test-doc"

# The ECO routing driver's rounds and restarts, on a stand-in for openroad
ci-eco-route-test:
	bash tests/eco_route/eco_route_test.sh
	@echo "CI PASS eco-route-test"

ci-xcheck-test:
	python3 tests/xcheck/xcheck_test.py
	@echo "CI PASS xcheck-test"

ci-floorplan-check-test:
	openroad -python -exit tests/check_floorplan_test.py
	@echo "CI PASS floorplan-check-test"

# No control output is unknown after reset, in a four-state simulation
.PHONY: xcheck
xcheck:
	python3 scripts/xcheck.py --out $(BUILD)/xcheck

# The tile is the main partition: its flow runs through global placement
# and stops on an unconstrained endpoint, a name that matches nothing, an
# illegal macro or an unconnected supply.
ci-flow-fcc_tile: $(BUILD)/fcc_tile/global.odb
	@echo "CI PASS flow-fcc_tile"

ci-early-fcc_tile: $(BUILD)/fcc_tile/global.odb
	signoff run signoff/fcc_tile.toml --early $<
	@echo "CI PASS early-fcc_tile"

ci-early-fcc_alloc: $(BUILD)/fcc_alloc/synth.v
	signoff run signoff/fcc_alloc.toml --early $<
	@echo "CI PASS early-fcc_alloc"

ci-early-fcc_top: $(BUILD)/fcc_top/synth.v
	signoff run signoff/fcc_top.toml --early $<
	@echo "CI PASS early-fcc_top"

ci-floorplan-check: $(BUILD)/fcc_tile/global.odb
	openroad -python -exit scripts/check_floorplan.py fcc_tile $< $(call floorplan_settings,fcc_tile) TOP_LAYER=$(TOP_LAYER_fcc_tile) \
	  PENDING=signoff/pending
	@echo "CI PASS floorplan-check"

include checks.mk
include handoff.mk
