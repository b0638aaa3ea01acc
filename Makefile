# Burgosa-FCC implementation flow: make place, make ci, make help

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 4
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

# Floorplan: utilization of the partitions, top channels
FLOORPLAN_SETTINGS = UTILIZATION=0.54 CHANNEL_UM=12

# Placement: density and margins
PLACE_SETTINGS = PLACE_DENSITY=0.62 SETUP_MARGIN_NS=0.01 SLVT_LIMIT=0.35
TOP_LAYER_fcc_tile := M5
TOP_LAYER_fcc_alloc := M5
TOP_LAYER_fcc_top := M7
BUFFER_PORTS_fcc_tile := 1
BUFFER_PORTS_fcc_alloc := 1
BUFFER_PORTS_fcc_top := 0

.PHONY: help place ci model FORCE
help:
	@echo "make synth-LEVEL floorplan-LEVEL global-LEVEL place-LEVEL views-LEVEL (LEVEL: $(LEVELS))"
	@echo "make place   all levels through placement, partitions first"
	@echo "make ci      the checks run on every landing"
	@echo "make model   protocol model checks"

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

# The top is floorplanned against the partitions' abstracts and timed
# against their Liberty views.
VIEWS_fcc_top := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
ENV_fcc_top := PARTITION_VIEWS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p))"

define level_rules
.PHONY: synth-$(1) floorplan-$(1) global-$(1) place-$(1) views-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
global-$(1): $(BUILD)/$(1)/global.odb
place-$(1): $(BUILD)/$(1)/place.odb
views-$(1): $(BUILD)/$(1)/$(1).lef

$(BUILD)/$(1)/synth.sum: FORCE
	$$(call record_inputs,$$(RTL_$(1)) flow/synth.tcl flow/abc_speed.script,$$(SYNTH_SETTINGS) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum | $$(LIB_SLOW)
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) RTL="$$(RTL_$(1))" BLACKBOXES="$$(BLACKBOXES_$(1))" \
	  $$(SYNTH_SETTINGS) yosys -c flow/synth.tcl > $(BUILD)/$(1)/logs/synth.log

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v $$(VIEWS_$(1)) FORCE
	$$(call record_inputs,$(BUILD)/$(1)/synth.v $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/report.tcl flow/floorplan.py flow/plan_$(1).py flow/fplib.py $$(PDN_$(1)) flow/scan_swap.py \
	  $$(VIEWS_$(1)),$$(FLOORPLAN_SETTINGS))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum | $$(LIB_SLOW) $$(LIB_FAST)
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) PDN=$$(PDN_$(1)) $$(FLOORPLAN_SETTINGS) \
	  openroad -python -exit -threads $$(NUM_THREADS) flow/floorplan.py > $(BUILD)/$(1)/logs/floorplan.log

$(BUILD)/$(1)/global.sum: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/floorplan.odb $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/global.tcl,$$(PLACE_SETTINGS) $$(TOP_LAYER_$(1)) $$(BUFFER_PORTS_$(1)))

$(BUILD)/$(1)/global.odb: $(BUILD)/$(1)/global.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(PLACE_SETTINGS) \
	  TOP_LAYER=$$(TOP_LAYER_$(1)) BUFFER_PORTS=$$(BUFFER_PORTS_$(1)) \
	  openroad -exit -no_init -threads $$(NUM_THREADS) flow/global.tcl > $(BUILD)/$(1)/logs/global.log

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/global.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/global.odb $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/place.tcl flow/report.tcl flow/timing.tcl flow/picture.py \
	  $$(dir $$(SDC_$(1)))func.sdc,$$(PLACE_SETTINGS) $$(TOP_LAYER_$(1)))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) $$(PLACE_SETTINGS) TOP_LAYER=$$(TOP_LAYER_$(1)) \
	  openroad -exit -no_init -threads $$(NUM_THREADS) flow/place.tcl > $(BUILD)/$(1)/logs/place.log
	$$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) FUNC_SDC=$$(dir $$(SDC_$(1)))func.sdc \
	  openroad -exit -no_init -threads $$(NUM_THREADS) flow/timing.tcl > $(BUILD)/$(1)/logs/timing.log
	$$(ENV_$(1)) DEF=$(BUILD)/$(1)/place.def PICTURE=$(BUILD)/$(1)/place.png klayout -b -r flow/picture.py > $(BUILD)/$(1)/logs/picture.log

$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/place.odb FORCE
	$$(call record_inputs,$(BUILD)/$(1)/place.odb $$(SDC_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.tcl) \
	  flow/platform.tcl flow/settings.tcl flow/views.tcl,)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.sum | $$(LIB_TYPICAL)
	for corner in slow typical fast; do \
	  $$(ENV_$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=$$(SDC_$(1)) CORNER=$$$$corner SDC_FOR_VIEWS=1 \
	    openroad -exit -no_init -threads $$(NUM_THREADS) flow/views.tcl > $(BUILD)/$(1)/logs/views_$$$$corner.log; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top's floorplan needs the partitions' views, so it also builds them.
place:
	$(MAKE) place-fcc_tile
	$(MAKE) place-fcc_alloc
	$(MAKE) place-fcc_top

model:
	$(MAKE) -C model model

# Checks run on every landing. Each step is a target of its own and prints
# "CI PASS step" when it gets through; .ci/run counts them.
CI_STEPS := $(foreach level,$(LEVELS),bench-$(level)) mutants-fcc_top flow-fcc_tile \
  $(foreach level,$(LEVELS),early-$(level)) floorplan-check floorplan-check-test \
  model-test xcheck xcheck-test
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

ci-model-test:
	python3 -m pytest -q model
	@echo "CI PASS model-test"

ci-xcheck: xcheck
	@echo "CI PASS xcheck"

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
	openroad -python -exit scripts/check_floorplan.py fcc_tile $< $(FLOORPLAN_SETTINGS) TOP_LAYER=$(TOP_LAYER_fcc_tile)
	@echo "CI PASS floorplan-check"
