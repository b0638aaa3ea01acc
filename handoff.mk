# Hand-off views for chip integration, and the product-test tables.
# make handoff packs the final build and its sign-off runs; it builds no
# stage, so run make final and make signoff first.

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift mbist
HANDOFF_LOGS = $(HANDOFF_OUT)/logs

# One OpenROAD session for each view of the top and each resolved SDC.
# make -j runs them side by side; keep HANDOFF_THREADS times the jobs
# within the machine's share.
HANDOFF_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-$(corner)) handoff-lef \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))

.PHONY: handoff check-handoff check-test-handoff $(HANDOFF_SESSIONS) test-doc check-test-doc

# The targets below name the stages' outputs in their recipes alone, since
# as prerequisites they would start the flow's stages again.
handoff: | $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST)
	python3 scripts/handoff.py gather --build $(BUILD) --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_OUT)
	@mkdir -p $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory $(HANDOFF_SESSIONS)
	python3 scripts/handoff.py manifest --out $(HANDOFF_OUT)
	python3 scripts/handoff.py check --out $(HANDOFF_OUT)
	python3 scripts/handoff.py consistency --build $(BUILD) --out $(HANDOFF_OUT)

# The top's Liberty, one corner a session, from constraints without driving
# cells, as the partitions' views are written
$(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-$(corner)): handoff-liberty-%:
	$(ENV_fcc_top) LEVEL=fcc_top VIEW=liberty CORNER=$* SDC=$(SDC_fcc_top) SDC_FOR_VIEWS=1 NUM_THREADS=$(HANDOFF_THREADS) \
	  DATABASE=$(BUILD)/fcc_top/final.odb PARASITICS=$(BUILD)/fcc_top/final.spef OUTPUT=$(HANDOFF_OUT)/fcc_top/fcc_top_$*.lib \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_views.tcl > $(HANDOFF_LOGS)/fcc_top_$*_lib.log

handoff-lef:
	LEVEL=fcc_top VIEW=lef DATABASE=$(BUILD)/fcc_top/final.odb OUTPUT=$(HANDOFF_OUT)/fcc_top/fcc_top.lef \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_views.tcl > $(HANDOFF_LOGS)/fcc_top_lef.log

# Each mode's constraints as the timer resolves them on the final database
# with slow and fast loaded, so that the budgets' reference registers are
# named and the file sources nothing.
define handoff_sdc_rule
handoff-sdc-$(1)-$(2):
	$$(ENV_$(1)) LEVEL=$(1) VIEW=sdc SDC=constraints/$(1)/$(2).sdc NUM_THREADS=$(HANDOFF_THREADS) \
	  DATABASE=$(BUILD)/$(1)/final.odb PARASITICS=$(BUILD)/$(1)/final.spef OUTPUT=$(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

check-handoff:
	python3 scripts/handoff.py check --out $(HANDOFF_OUT)

# The manifest check on a copy with one view removed and another emptied
HANDOFF_TEST_DIR ?= $(CHECKS)/test/handoff
check-test-handoff:
	$(call check_run,test-handoff,python3 tests/handoff/handoff_test.py $(HANDOFF_OUT) $(HANDOFF_TEST_DIR))

# Product-test tables in doc/test.rst, written from tb/product_test.toml.
# TEST_DOC_ARGS may name scan reports of a release build and their run.
TEST_DOC_ARGS ?=
test-doc:
	python3 scripts/test_tables.py $(TEST_DOC_ARGS)

check-test-doc:
	$(call check_run,test-doc,python3 scripts/test_tables.py --check $(TEST_DOC_ARGS))

