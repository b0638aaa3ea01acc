# Own sign-off scripts, for what the sign-off command does not measure.
# make checks runs them all on the final build, make checks-test plants a
# fault for each and expects it to fail.

CHECKS := $(BUILD)/checks
CHECK_JOBS ?= 2
CHECK_NAMES := flat-timing budgets slvt scan-final mbist-final layout-final return-burst
CHECK_TESTS := slvt flat-timing layout-final scan-final mbist-final

.PHONY: checks checks-test checks-placed $(addprefix check-,$(CHECK_NAMES)) $(addprefix check-test-,$(CHECK_TESTS)) check-test-flat-timing-log

# One check: its output goes to the terminal and to build/checks/NAME.log,
# and the last line says whether it passed.
define check_run
	@mkdir -p $(CHECKS)
	@if { $(2); } 2>&1 | tee $(CHECKS)/$(1).log; then echo "CHECK PASS $(1)"; \
	else echo "CHECK FAIL $(1) (log: $(CHECKS)/$(1).log)"; exit 1; fi
endef

checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# Flat timing reads what each level's sign-off run wrote: its final netlist
# and the parasitics that it extracted. The budget check reads the flat
# timing's reports, so it runs after it.
check-flat-timing: | $(LIB_SLOW) $(LIB_FAST)
	$(call check_run,flat-timing,python3 scripts/flat_timing.py --source signoff --jobs $(CHECK_JOBS) --out $(CHECKS)/flat_timing)

check-budgets:
	$(call check_run,budgets,python3 scripts/check_budgets.py --flat $(CHECKS)/flat_timing)

check-slvt:
	$(call check_run,slvt,python3 scripts/slvt_share.py --out $(CHECKS)/slvt.txt)

check-scan-final:
	$(call check_run,scan-final,python3 scripts/scan_shift_sim.py fcc_top $(BUILD)/fcc_top/final.v \
	  --partition $(BUILD)/fcc_tile/final.v --partition $(BUILD)/fcc_alloc/final.v --out $(CHECKS)/scan_final)

check-mbist-final:
	$(call check_run,mbist-final,python3 scripts/mbist_sim.py --out $(CHECKS)/mbist_final)

# Four-lane return bursts into one E2E macro, of 11 to 18 cycles on fixed ports
# (return_burst_long) and of 11 to 64 cycles on random ports and classes
# (return_burst_swept). The sign-off bench leaves both out because they fail
# (design review finding S1).
RETURN_BURST_RUNS = ( status=0; \
  python3 scripts/bench_extra.py --test return_burst_long --out $(CHECKS)/return_burst_long || status=1; \
  python3 scripts/bench_extra.py --test return_burst_swept --out $(CHECKS)/return_burst_swept || status=1; \
  exit $$status )
check-return-burst:
	$(call check_run,return-burst,$(RETURN_BURST_RUNS))

# Every level is checked, even after one has failed. The pending list is
# not read here: an open item is not a pass at sign-off.
LAYOUT_CHECKS = ( status=0; $(foreach level,$(LEVELS),openroad -python -exit scripts/check_floorplan.py $(level) \
  $(BUILD)/$(level)/final.odb $(call floorplan_settings,$(level)) TOP_LAYER=$(TOP_LAYER_$(level)) STAGE=final || status=1;) \
  exit $$status )
check-layout-final:
	$(call check_run,layout-final,$(LAYOUT_CHECKS))

# Planted faults. Only the SLVT test is self-contained and quick (about a
# second). The others need the final build and take minutes each.
checks-test:
	@failed=""; \
	for name in $(CHECK_TESTS); do $(MAKE) --no-print-directory check-test-$$name || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "CHECKS TEST FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS TEST PASS"

check-test-slvt:
	$(call check_run,test-slvt,python3 tests/slvt/slvt_test.py)

check-test-flat-timing: check-test-flat-timing-log | $(LIB_SLOW) $(LIB_FAST)
	$(call check_run,test-flat-timing,python3 tests/flat_timing/flat_timing_test.py --source signoff)

# The timer's messages as the flat timing script reads them, on planted logs
check-test-flat-timing-log:
	$(call check_run,test-flat-timing-log,python3 scripts/flat_timing.py --self-test)

check-test-layout-final:
	$(call check_run,test-layout-final,openroad -python -exit tests/layout_final/layout_final_test.py \
	  fcc_tile $(BUILD)/fcc_tile/final.odb $(call floorplan_settings,fcc_tile) TOP_LAYER=$(TOP_LAYER_fcc_tile))

check-test-scan-final:
	$(call check_run,test-scan-final,python3 tests/scan_final/scan_final_test.py $(BUILD)/fcc_alloc/final.v)

check-test-mbist-final:
	$(call check_run,test-mbist-final,python3 tests/mbist_final/mbist_final_test.py)

# Before the levels are routed: flat timing and budgets on copies of the
# placed databases, with estimated parasitics and ideal clocks. This never
# passes, and its figures are estimates.
PLACED_COPIES := $(CHECKS)/placed
checks-placed: | $(LIB_SLOW) $(LIB_FAST)
	@mkdir -p $(foreach level,$(LEVELS),$(PLACED_COPIES)/$(level))
	for level in $(LEVELS); do cp $(BUILD)/$$level/place.odb $(PLACED_COPIES)/$$level/; done
	cp $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_slow.lib) $(PLACED_COPIES)/
	for level in $(LEVELS); do \
	  LEVEL=$$level FOLDER=$(PLACED_COPIES)/$$level \
	  PARTITION_LIBS="$$([ $$level = fcc_top ] && echo $(foreach p,$(PARTITIONS),$(PLACED_COPIES)/$(p)_slow.lib))" \
	    openroad -exit -no_init -threads 1 scripts/flat_timing_placed.tcl > $(PLACED_COPIES)/$$level/prep.log; \
	done
	-python3 scripts/flat_timing.py --source placed --jobs $(CHECK_JOBS) --out $(CHECKS)/flat_placed
	-python3 scripts/check_budgets.py --flat $(CHECKS)/flat_placed
