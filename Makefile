# ============================================================================
# Makefile : build, test and sign-off targets of the mme block
# ============================================================================

PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
BUILD   ?= build

.PHONY: pin-tables all model-test cases cases-check unit reset-x bench-signoff early ci place-timing place-figures place-picture \
	scan-shift scan-shift-broken final-checks final-checks-bad power-sources signoff-run signoff \
	signoff-a0 signoff-steps b0-steps b0-signoff-run b0-scan-shift \
	b0-refit b0-checks b0-cts b0-grt b0-route b0-finish b0-eco b0 b0-power-sources b0-final-checks \
	pin-compare pin-compare-bad views

all: ci

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r --exclude='unit_*' --exclude=scan_broken --exclude=final_checks --exclude=pin_compare --exclude=floorplan_check $(BUILD)/cases tests/cases

# ----------------------------------------------------------------------------
# Unit benches and own simulations
# ----------------------------------------------------------------------------

unit:
	bash tests/unit/run.sh
	bash tests/unit/synth_run.sh

reset-x:
	bash scripts/reset_x_check.sh

# Runs of the top-level bench that the bench group does not take, with
# Icarus. TB_RTL gives another copy of the RTL, with design.json's file names.
TB_TESTS ?= swap_read swap_write reset_edge
TB_RTL   ?= rtl
TB_BUILD ?= $(BUILD)/tb
TB_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_FILES  = $(patsubst rtl/%,$(TB_RTL)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: tb-tests
tb-tests:
	mkdir -p $(TB_BUILD)
	iverilog -g2012 -o $(TB_BUILD)/mme_tb.vvp -s mme_tb $(TB_FILES) tb/mme_tb.sv $(TB_CELLS) \
	    > $(TB_BUILD)/compile.log 2>&1 || { grep -i 'error' $(TB_BUILD)/compile.log | head -20; exit 1; }
	@fail=0; \
	for test in $(TB_TESTS); do \
	  start=$$(date +%s); \
	  vvp -n $(TB_BUILD)/mme_tb.vvp +test=$$test > $(TB_BUILD)/$$test.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q '^BENCH PASS' $(TB_BUILD)/$$test.log && ! grep -q 'BENCH FAIL' $(TB_BUILD)/$$test.log; then \
	    echo "PASS $$test ($$seconds s)"; \
	  else \
	    echo "FAIL $$test ($$seconds s, log $(TB_BUILD)/$$test.log)"; \
	    grep '^ERROR' $(TB_BUILD)/$$test.log | head -10; \
	    fail=$$((fail + 1)); \
	  fi; \
	done; \
	echo "$$fail of $(words $(TB_TESTS)) tests failed"; \
	test $$fail -eq 0

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= $(shell nproc)

bench-signoff:
	$(SIGNOFF) run signoff/mme.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-ci

include flow/flow.mk

early:
	$(SIGNOFF) run signoff/mme.toml --early $(BUILD)/flow/results/asap7/mme/ci/3_place.odb -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# CI: every step runs, the summary line counts them
# ----------------------------------------------------------------------------

# CI runs in two phases of eight threads each. First the bench steps run one
# after another beside the flow to placement; then the own checks and the
# early sign-off run side by side on the placed database. Step output goes
# to $(CI_LOGS) and is printed in step order at the end. A step that leaves
# no result counts as failed.
CI_BENCH_STEPS  ?= model-test cases-check unit reset-x bench-signoff
CI_FLOW_STEPS   ?= ci-place
CI_PLACED_STEPS ?= ci-checks early
CI_STEPS         = $(CI_BENCH_STEPS) $(CI_FLOW_STEPS) $(CI_PLACED_STEPS)
CI_LOGS         ?= $(BUILD)/ci

# Thread shares
CI_SETTINGS_bench-signoff = SIGNOFF_CORES=4
CI_SETTINGS_ci-place      = FLOW_CORES=4
CI_SETTINGS_ci-checks     = FLOW_CORES=1
CI_SETTINGS_early         = SIGNOFF_CORES=6

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	run() { \
	  step=$$1; shift; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step "$$@" > $(CI_LOGS)/$$step.log 2>&1; \
	  then result=passed; else result=failed; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$result $$seconds" > $(CI_LOGS)/$$step.result; \
	  echo "---- $$step $$result, $$seconds s"; \
	}; \
	began=$$(date +%s); \
	{ $(foreach step,$(CI_BENCH_STEPS),run $(step) $(CI_SETTINGS_$(step));) } & \
	{ $(foreach step,$(CI_FLOW_STEPS),run $(step) $(CI_SETTINGS_$(step));) } & \
	wait; \
	$(foreach step,$(CI_PLACED_STEPS),run $(step) $(CI_SETTINGS_$(step)) &) \
	wait; \
	pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  result=failed; seconds=-; \
	  test -f $(CI_LOGS)/$$step.result && read result seconds < $(CI_LOGS)/$$step.result; \
	  echo "==== $$step ($$result, $$seconds s)"; \
	  cat $(CI_LOGS)/$$step.log 2>/dev/null; \
	  if [ "$$result" = passed ]; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); failed="$$failed $$step"; fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - began )) s"; \
	echo "failed steps:$${failed:- none}"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# ----------------------------------------------------------------------------
# Placement figures for the run records
# ----------------------------------------------------------------------------

place-timing:
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	    MME_ODB=$(FLOW_RESULTS)/3_place.odb MME_SDC=$(MME_ROOT)/constraints/mme_func.sdc

place-figures:
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/flow_figures.tcl RUN_LOG_NAME_STEM=flow_figures \
	    MME_ODB=$(FLOW_RESULTS)/3_place.odb

place-picture:
	QT_QPA_PLATFORM=offscreen MME_ODB=$(FLOW_RESULTS)/3_place.odb MME_PNG=$(MME_ROOT)/runs/mme_a0_place.png \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Own checks on the routed database
# ----------------------------------------------------------------------------

scan-shift:
	bash scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb

# The broken chain must fail, and name chain 7
scan-shift-broken:
	mkdir -p $(BUILD)/scan
	SCAN_EDIT=tests/cases/scan_broken/break_link.tcl bash scripts/scan_shift.sh $(FLOW_RESULTS)/3_place.odb \
	    > $(BUILD)/scan/broken.log 2>&1; status=$$?; cat $(BUILD)/scan/broken.log; \
	test $$status -ne 0 && grep -q '^FAIL *7 ' $(BUILD)/scan/broken.log

final-checks:
	$(ORFS_ECO) run RUN_SCRIPT=$(MME_ROOT)/scripts/final_checks.tcl RUN_LOG_NAME_STEM=final_checks \
	    MME_ODB=$(ECO_RESULTS)/6_final.odb

# A database with slow clock buffers and every cell in SLVT must fail
final-checks-bad:
	mkdir -p $(BUILD)/final
	MME_ODB=$(FLOW_RESULTS)/4_cts.odb MME_BAD_ODB=$(abspath $(BUILD))/final/bad.odb \
	    openroad -no_init -no_splash -exit tests/cases/final_checks/bad_database.tcl
	! $(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/final_checks.tcl RUN_LOG_NAME_STEM=final_checks_bad \
	    MME_ODB=$(abspath $(BUILD))/final/bad.odb

# Regenerates signoff/mme.power.toml from the power grid
power-sources:
	MME_ODB=$(FLOW_RESULTS)/2_floorplan.odb MME_TOML=signoff/mme.power.toml \
	    openroad -no_init -no_splash -threads 2 -exit scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Hand-off views of a stepping, from its ECO variant's routed database
# ----------------------------------------------------------------------------

ifdef VIEW_VARIANT
STEPPING ?= $(firstword $(subst _, ,$(VIEW_VARIANT)))
endif
STEPPING     ?= a0
VIEW_VARIANT ?= $(STEPPING)_eco
VIEW_CORNERS ?= SS TT FF
VIEW_MODES   ?= func shift
VIEW_CORES   ?= 2
VIEW_RESULTS  = $(FLOW_BUILD)/results/asap7/mme/$(VIEW_VARIANT)
VIEWS_DIR     = $(abspath $(BUILD))/views/$(STEPPING)
ORFS_VIEWS    = $(call orfs_in,$(VIEW_VARIANT)) NUM_CORES=$(VIEW_CORES) \
	MME_ODB=$(VIEW_RESULTS)/6_final.odb MME_VIEWS=$(VIEWS_DIR)

views: FLOW_CONFIG = $(if $(filter b0,$(STEPPING)),$(B0_CONFIG),$(MME_ROOT)/flow/config.mk)

# Corners and modes run one session after another, because each session
# holds the whole extracted block. The mode sessions read the SS SPEF, and
# the timing models read func constraints without set_driving_cell.
views:
	test -f $(VIEW_RESULTS)/6_final.odb
	test -f $(VIEW_RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/model
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS_DIR)/mme.gds
	sed '/^[[:space:]]*set_driving_cell/d' constraints/mme_func.sdc > $(VIEWS_DIR)/model/mme_func_undriven.sdc
	! grep -q set_driving_cell $(VIEWS_DIR)/model/mme_func_undriven.sdc
	$(ORFS_VIEWS) run RUN_SCRIPT=$(MME_ROOT)/scripts/views_layout.tcl RUN_LOG_NAME_STEM=views_layout
	for corner in $(VIEW_CORNERS); do \
	    $(ORFS_VIEWS) run RUN_SCRIPT=$(MME_ROOT)/scripts/views_corner.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        MME_VIEW_CORNER=$$corner MME_MODEL_SDC=$(VIEWS_DIR)/model/mme_func_undriven.sdc || exit 1; \
	    test -s $(VIEWS_DIR)/mme_$$corner.lib || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    $(ORFS_VIEWS) run RUN_SCRIPT=$(MME_ROOT)/scripts/views_mode.tcl RUN_LOG_NAME_STEM=views_$$mode \
	        MME_VIEW_MODE=$$mode || exit 1; \
	    test -s $(VIEWS_DIR)/mme_$$mode.sdc || exit 1; \
	done
	ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Whole sign-off. signoff-a0 builds A0 to GDS with its timing ECO, then runs
# sign-off and the own checks on the ECO variant's database. signoff does the
# same for A0 and then B0: A0's sign-off steps run beside B0's flow, which
# needs only A0's final database, and B0's steps follow.
# ----------------------------------------------------------------------------

SIGNOFF_STEPS    ?= signoff-run scan-shift reset-x final-checks
B0_SIGNOFF_STEPS ?= b0-signoff-run b0-scan-shift b0-final-checks pin-compare
B0_OWN_STEPS      = $(filter-out b0-signoff-run,$(B0_SIGNOFF_STEPS))
RELEASE_LOGS      = $(BUILD)/release

signoff-run:
	$(SIGNOFF) run signoff/mme.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mme

b0-signoff-run:
	$(SIGNOFF) run signoff/mme_b0.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mme_b0

b0-scan-shift:
	$(MAKE) --no-print-directory scan-shift FLOW_VARIANT=b0

# Runs every step of STEPS, names the failed ones and fails if any failed
signoff-steps:
	@pass=0; fail=0; failed=""; \
	for step in $(STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); \
	  else fail=$$((fail+1)); failed="$$failed $$step"; fi; \
	done; \
	echo "failed steps:$${failed:- none}"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# B0's steps: its sign-off run in the background, its own checks beside it
b0-steps:
	@mkdir -p $(RELEASE_LOGS)
	@( $(MAKE) --no-print-directory signoff-steps STEPS=b0-signoff-run \
	    > $(RELEASE_LOGS)/b0_signoff.log 2>&1; echo $$? > $(RELEASE_LOGS)/b0_signoff.rc ) & so=$$!; \
	echo "B0 sign-off beside B0's own checks (log $(RELEASE_LOGS)/b0_signoff.log)"; \
	$(MAKE) --no-print-directory signoff-steps STEPS="$(B0_OWN_STEPS)"; own=$$?; \
	wait $$so; so=$$(cat $(RELEASE_LOGS)/b0_signoff.rc); cat $(RELEASE_LOGS)/b0_signoff.log; \
	echo "B0 sign-off: $$( [ $$so -eq 0 ] && echo pass || echo fail ), B0 own checks: $$( [ $$own -eq 0 ] && echo pass || echo fail )"; \
	test $$so -eq 0 && test $$own -eq 0

signoff-a0:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS)"

signoff:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco
	rm -rf $(RELEASE_LOGS) && mkdir -p $(RELEASE_LOGS)
	@( $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS)" \
	    > $(RELEASE_LOGS)/a0_steps.log 2>&1; echo $$? > $(RELEASE_LOGS)/a0_steps.rc ) & a0=$$!; \
	echo "A0 sign-off steps beside B0's flow (log $(RELEASE_LOGS)/a0_steps.log)"; \
	$(MAKE) --no-print-directory b0 > $(RELEASE_LOGS)/b0_flow.log 2>&1; b0=$$?; \
	wait $$a0; a0=$$(cat $(RELEASE_LOGS)/a0_steps.rc); \
	cat $(RELEASE_LOGS)/a0_steps.log; tail -40 $(RELEASE_LOGS)/b0_flow.log; \
	if [ $$b0 -eq 0 ]; then \
	  $(MAKE) --no-print-directory b0-steps; b0steps=$$?; \
	else b0steps=1; echo "B0 flow failed: its steps are not run"; fi; \
	echo "A0 steps: $$( [ $$a0 -eq 0 ] && echo pass || echo fail ), B0 flow: $$( [ $$b0 -eq 0 ] && echo pass || echo fail ), B0 steps: $$( [ $$b0steps -eq 0 ] && echo pass || echo fail )"; \
	test $$a0 -eq 0 && test $$b0 -eq 0 && test $$b0steps -eq 0

# ----------------------------------------------------------------------------
# Stepping B0: A0's final database refitted to the narrower outline, then
# the flow's own stages from the tree on and the timing ECO in b0_eco
# ----------------------------------------------------------------------------

A0_FINAL     = $(FLOW_BUILD)/results/asap7/mme/a0_eco/6_final.odb
A0_RESULTS   = $(FLOW_BUILD)/results/asap7/mme/a0
B0_CONFIG    = $(MME_ROOT)/eco/b0.mk
B0_RESULTS   = $(FLOW_BUILD)/results/asap7/mme/b0
B0_FINAL     = $(FLOW_BUILD)/results/asap7/mme/b0_eco/6_final.odb
B0_TARGETS   = b0-refit b0-checks b0-cts b0-grt b0-route b0-finish b0-final-checks

$(B0_TARGETS): FLOW_VARIANT = b0
$(B0_TARGETS): FLOW_CONFIG = $(B0_CONFIG)

# The synthesized netlist and the scan chain file are A0's, since the logic
# and the chains are frozen.
b0-refit:
	test -f $(A0_FINAL)
	rm -rf $(B0_RESULTS) $(FLOW_BUILD)/logs/asap7/mme/b0 $(FLOW_BUILD)/reports/asap7/mme/b0
	mkdir -p $(B0_RESULTS)
	cp $(A0_RESULTS)/1_2_yosys.v $(A0_RESULTS)/scan_chains.txt $(B0_RESULTS)/
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/eco/b0_refit.tcl RUN_LOG_NAME_STEM=3_0_b0_refit MME_REFIT_FROM=$(A0_FINAL)
	test -f $(B0_RESULTS)/3_place.odb && test -f $(B0_RESULTS)/3_place.sdc

b0-checks:
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    MME_ODB=$(B0_RESULTS)/3_place.odb

# The stages read their input straight from the results folder, so the
# flow's own targets, which would rebuild A0's stages up to placement for
# the variant, are not used.
b0-cts:
	$(ORFS) do-cts

b0-grt:
	$(ORFS) do-grt

b0-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

b0-finish:
	$(ORFS) do-finish
	$(ORFS) do-gds

b0-eco:
	$(MAKE) --no-print-directory eco FLOW_VARIANT=b0 FLOW_CONFIG=$(B0_CONFIG)

b0:
	$(MAKE) --no-print-directory b0-refit
	$(MAKE) --no-print-directory b0-checks
	$(MAKE) --no-print-directory b0-cts
	$(MAKE) --no-print-directory b0-grt
	$(MAKE) --no-print-directory b0-route
	$(MAKE) --no-print-directory b0-finish
	$(MAKE) --no-print-directory b0-eco

# Regenerates signoff/mme_b0.power.toml from B0's power grid
b0-power-sources:
	MME_ODB=$(B0_RESULTS)/3_place.odb MME_TOML=signoff/mme_b0.power.toml \
	    openroad -no_init -no_splash -threads 2 -exit scripts/bump_sources.tcl

# Utilization, SLVT share and clock figures of B0, on the final database or
# on an earlier one (B0_CHECK_ODB)
B0_CHECK_ODB ?= $(B0_FINAL)

b0-final-checks:
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/final_checks.tcl RUN_LOG_NAME_STEM=final_checks \
	    MME_ODB=$(B0_CHECK_ODB)

# West, north and south pins of A0 and B0 at the same places, east pins
# shifted with the edge
PIN_A0_ODB ?= $(A0_FINAL)
PIN_B0_ODB ?= $(B0_FINAL)

pin-compare:
	MME_A0_ODB=$(PIN_A0_ODB) MME_B0_ODB=$(PIN_B0_ODB) \
	    openroad -no_init -no_splash -threads 2 -exit scripts/pin_compare.tcl

# Pin tables with coordinates of both steppings for the integration notes
# (generated files, committed as doc/pins_a0.csv and doc/pins_b0.csv)
PIN_TABLE_A0_SOURCE ?= the A0 database $(PIN_A0_ODB)
PIN_TABLE_B0_SOURCE ?= the B0 database $(PIN_B0_ODB)
pin-tables:
	MME_ODB=$(PIN_A0_ODB) MME_PIN_TABLE=doc/pins_a0.csv MME_PIN_SOURCE="$(PIN_TABLE_A0_SOURCE)" \
	    openroad -no_init -no_splash -threads 2 -exit scripts/pin_table.tcl
	MME_ODB=$(PIN_B0_ODB) MME_PIN_TABLE=doc/pins_b0.csv MME_PIN_SOURCE="$(PIN_TABLE_B0_SOURCE)" \
	    openroad -no_init -no_splash -threads 2 -exit scripts/pin_table.tcl

# A B0 database with one west pin moved must fail, and name the pin
pin-compare-bad:
	mkdir -p $(BUILD)/pins
	MME_ODB=$(B0_RESULTS)/3_place.odb MME_BAD_ODB=$(abspath $(BUILD))/pins/bad.odb \
	    openroad -no_init -no_splash -threads 2 -exit tests/cases/pin_compare/move_west_pin.tcl
	MME_A0_ODB=$(PIN_A0_ODB) MME_B0_ODB=$(abspath $(BUILD))/pins/bad.odb \
	    openroad -no_init -no_splash -threads 2 -exit scripts/pin_compare.tcl \
	    > $(BUILD)/pins/bad.log 2>&1; status=$$?; cat $(BUILD)/pins/bad.log; \
	test $$status -ne 0 && grep -q '^FAIL .*sol_volt_data\[17\]' $(BUILD)/pins/bad.log
