# Hoopoe-SFE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LEVEL ?= sfe
BUILD ?= build/$(LEVEL)

# The level's define and core period
SFE_LEVEL := $(LEVEL)
include flow/levels.mk

# Every ORFS call shares these settings. The platform overwrites a
# DONT_USE_CELLS set in flow/config.mk, so it is given here.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	RESULTS_DIR=$(CURDIR)/$(BUILD) \
	LOG_DIR=$(CURDIR)/$(BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	SFE_LEVEL=$(LEVEL) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Run one of the flow's own Tcl stages in the ORFS environment
STAGE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

RTL = $(sort $(wildcard rtl/*.sv))
COMMON = flow/config.mk flow/levels.mk flow/load.tcl flow/sfe_func.sdc

# Each stage depends on a stamp of its inputs' content and of the stamp of
# the stage before it, so that only a changed stage and those after it run
# again, whatever the files' dates. The thread count is part of the stamp,
# since a run repeats exactly only at the same count.
STAMPS = $(BUILD)/stamps
STAMP_SETTINGS = threads=$(NUM_CORES) flow=$(FLOW_HOME) dont_use=$(DONT_USE_CELLS) level=$(LEVEL)
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@scripts/stamp.sh $@ "$(STAMP_SETTINGS)" $(filter-out FORCE,$^) $(INPUTS_$*)

INPUTS_synth = $(RTL) flow/config.mk flow/levels.mk flow/sfe_func.sdc
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum
INPUTS_floorplan = flow/floorplan.tcl $(COMMON)
$(STAMPS)/pins.sum: $(STAMPS)/floorplan.sum
INPUTS_pins = flow/pins.tcl flow/east_pin_order.txt $(COMMON)
$(STAMPS)/scan.sum: $(STAMPS)/pins.sum
INPUTS_scan = flow/scan.tcl $(COMMON)
$(STAMPS)/grid.sum: $(STAMPS)/scan.sum
INPUTS_grid = flow/grid.tcl flow/pdn_cuts.tcl $(COMMON)
$(STAMPS)/global_place.sum: $(STAMPS)/grid.sum
INPUTS_global_place = flow/global_place.tcl flow/netlist.tcl $(COMMON)
$(STAMPS)/place.sum: $(STAMPS)/global_place.sum
INPUTS_place = flow/place.tcl $(COMMON)

.PHONY: synth floorplan pins scan grid global_place place reports ci-flow clean-flow

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_1_floorplan.odb
pins: $(BUILD)/2_2_pins.odb
scan: $(BUILD)/2_3_scan.odb
grid: $(BUILD)/2_4_grid.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb reports

# Synthesis by ORFS, hierarchical so that cells keep their unit names.
# ORFS decides by the files' dates and does not see a change of settings,
# so its outputs are removed whenever the stamp has changed.
$(BUILD)/1_synth.odb: $(STAMPS)/synth.sum
	rm -f $(BUILD)/1_1_yosys_canonicalize.rtlil $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.odb
	$(ORFS) synth

# Outline, memories and blockages
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum | $(BUILD)/1_synth.odb
	$(call STAGE,floorplan,2_1_floorplan)

# Pins by edge
$(BUILD)/2_2_pins.odb: $(STAMPS)/pins.sum | $(BUILD)/2_1_floorplan.odb
	$(call STAGE,pins,2_2_pins)

# Scan flops in place of plain flops
$(BUILD)/2_3_scan.odb: $(STAMPS)/scan.sum | $(BUILD)/2_2_pins.odb
	$(call STAGE,scan,2_3_scan)

# Taps and power grid
$(BUILD)/2_4_grid.odb: $(STAMPS)/grid.sum | $(BUILD)/2_3_scan.odb
	$(call STAGE,grid,2_4_grid)

# Global placement guided by the data flow
$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.sum | $(BUILD)/2_4_grid.odb
	$(call STAGE,global_place,3_1_global_place)

# Design repair, legalization and timing repair
$(BUILD)/3_place.odb: $(STAMPS)/place.sum | $(BUILD)/3_1_global_place.odb
	$(call STAGE,place,3_place)

# Timing, area and broadcast reports of the placed design
reports: $(BUILD)/3_place.odb flow/reports.tcl scripts/stall_chal_slack.tcl scripts/check_floorplan.tcl
	$(call STAGE,reports,3_reports) STAGE_DATABASE=3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stall_chal_slack.tcl RUN_LOG_NAME_STEM=3_stall_chal_slack STAGE_DATABASE=3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan STAGE_DATABASE=3_place.odb

# Setup endpoints by class at SS on a stage database: the tree's by
# default, with its clocks propagated. For a routed database give
# PATH_CLASSES_TIMING=CHECK_SPEF=$(CURDIR)/$(BUILD)/5_route.spef, and an
# empty one for placement with ideal clocks.
PATH_CLASSES_DB ?= 4_cts.odb
PATH_CLASSES_TIMING ?= CHECK_TREE=1
.PHONY: path-classes
path-classes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(basename $(PATH_CLASSES_DB)) \
		STAGE_DATABASE=$(PATH_CLASSES_DB) $(PATH_CLASSES_TIMING)

# Flow through global placement, held to its constraints, macros, supplies and floorplan
ci-flow: $(BUILD)/3_1_global_place.odb flow/ci_checks.tcl scripts/check_floorplan.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks STAGE_DATABASE=3_1_global_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_ci_check_floorplan STAGE_DATABASE=3_1_global_place.odb

# The floorplan check held to the other level's outline must fail on it
OTHER_LEVEL = $(if $(filter sfe,$(LEVEL)),sfe3,sfe)
.PHONY: ci-floorplan-other
ci-floorplan-other: $(BUILD)/3_1_global_place.odb scripts/check_floorplan.tcl
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_ci_check_floorplan_$(OTHER_LEVEL) \
		STAGE_DATABASE=3_1_global_place.odb FLOORPLAN_LEVEL=$(OTHER_LEVEL) > /dev/null 2>&1; then \
		echo "The floorplan check passed $(LEVEL)'s layout on $(OTHER_LEVEL)'s outline"; exit 1; \
	fi
	@grep "is not the one fixed at the RTL freeze of $(OTHER_LEVEL)" $(BUILD)/logs/3_ci_check_floorplan_$(OTHER_LEVEL).log \
		|| (echo "The floorplan check failed on $(OTHER_LEVEL)'s outline for another reason"; exit 1)

clean-flow:
	rm -rf $(BUILD)

include flow/backend.mk
include tests/tests.mk
