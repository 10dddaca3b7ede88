# ============================================================================
# flow.mk : Lastovo-MME ORFS targets through placement
# ============================================================================

MME_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(MME_ROOT)/build/flow
FLOW_CORES ?= 6
FLOW_VARIANT ?= a0
FLOW_CONFIG  ?= $(MME_ROOT)/flow/config.mk

# RTL file list: every unit in rtl/, never the simulation models below it
RTL_FILES ?= $(sort $(wildcard $(MME_ROOT)/rtl/*.sv))

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and SDFH must stay usable for sizing after the swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/mme/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_BUILD)/logs/asap7/mme/$(FLOW_VARIANT)

# The flow's make, in a given flow variant
orfs_in = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(1) \
	MME_ROOT=$(MME_ROOT) \
	RTL_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	NUM_CORES=$(FLOW_CORES)

ORFS = $(call orfs_in,$(FLOW_VARIANT))

# The timing ECO on the routed database writes a flow variant of its own,
# which sign-off reads.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_ROUTE   ?= 0
ECO_RESULTS  = $(FLOW_BUILD)/results/asap7/mme/$(ECO_VARIANT)
ORFS_ECO     = $(call orfs_in,$(ECO_VARIANT))

.PHONY: synth floorplan place cts grt route finish eco ci-place ci-checks floorplan-check-bad flow-clean

# ============================================================================
# Stages
# ============================================================================

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Timing repair on the routed and extracted database (flow/eco.tcl), then
# the flow's final report and GDS steps in the ECO variant. The synthesis
# netlist and the final constraints are carried over. ECO_ROUTE=0 swaps
# threshold-voltage flavours only; ECO_ROUTE=1 adds buffers and sizing with
# placement and detailed routing of the changed nets.
eco:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(MME_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    MME_ECO_FROM=$(FLOW_RESULTS) MME_ECO_ROUTE=$(ECO_ROUTE)
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds

# ============================================================================
# CI gate through global placement
# ============================================================================

# CI places the design in a flow variant of its own, with no timing- or
# routability-driven global placement, no design repair and no detailed
# placement improvement, since none of its checks reads slack, congestion,
# slew or wire length. The global placement result stands in for the
# resized database, and detailed placement still legalizes it.
CI_FLOW_SETTINGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 ENABLE_DPO=0 SKIP_REPORT_METRICS=1
CI_FLOW_STAGES   = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_3_place_gp 3_5_place_dp

ci-place: FLOW_VARIANT = ci
ci-place:
	$(ORFS) 3_3_place_gp $(CI_FLOW_SETTINGS)
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) place $(CI_FLOW_SETTINGS)
	FLOW_LOGS=$(FLOW_LOGS) FLOW_STAGES="$(CI_FLOW_STAGES)" $(MME_ROOT)/scripts/check_flow_logs.sh

# Own checks on the CI placement, the two modes side by side. Every check
# runs, and the target fails if any of them failed.
ci-checks: FLOW_VARIANT = ci
ci-checks:
	status=0; checks=""; \
	for mode in func shift; do \
	    $(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
	        MME_ODB=$(FLOW_RESULTS)/3_place.odb MME_SDC=$(MME_ROOT)/constraints/mme_$$mode.sdc \
	        > $(FLOW_LOGS)/check_$$mode.out 2>&1 & checks="$$checks $$!"; \
	done; \
	for check in $$checks; do wait $$check || status=1; done; \
	cat $(FLOW_LOGS)/check_func.out $(FLOW_LOGS)/check_shift.out; \
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    MME_ODB=$(FLOW_RESULTS)/3_place.odb || status=1; \
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/flow_figures.tcl RUN_LOG_NAME_STEM=flow_figures \
	    MME_ODB=$(FLOW_RESULTS)/3_place.odb || status=1; \
	exit $$status

# A placed database with release 1.0's north and south pins must fail the
# floorplan check, and name probe_valid
floorplan-check-bad: FLOW_VARIANT = ci
floorplan-check-bad:
	mkdir -p $(BUILD)/floorplan
	MME_ODB=$(FLOW_RESULTS)/3_place.odb MME_BAD_ODB=$(abspath $(BUILD))/floorplan/bad.odb \
	MME_PIN_TABLE=tests/cases/floorplan_check/pins_release_1_0.csv \
	    openroad -no_init -no_splash -threads 2 -exit tests/cases/floorplan_check/move_pins.tcl
	$(ORFS) run RUN_SCRIPT=$(MME_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    MME_ODB=$(abspath $(BUILD))/floorplan/bad.odb > $(BUILD)/floorplan/bad.log 2>&1; status=$$?; \
	cat $(BUILD)/floorplan/bad.log; \
	test $$status -ne 0 && grep -q '^FAIL  pin_spans .*probe_valid' $(BUILD)/floorplan/bad.log

flow-clean:
	rm -rf $(FLOW_BUILD)
