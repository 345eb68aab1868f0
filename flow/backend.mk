# Hoopoe-SFE back end

.PHONY: stitch cts route eco hold tips finish gds views check-views check-scan-shift check-fourstate check-clock-skew \
	check-clock-slew check-slvt check-utilization check-stall-chal check-cut-spacing check-metal-gaps check-backend signoff

$(STAMPS)/stitch.sum: $(STAMPS)/place.sum
INPUTS_stitch = flow/stitch.tcl flow/netlist.tcl $(COMMON)
$(STAMPS)/cts.sum: $(STAMPS)/stitch.sum
INPUTS_cts = flow/cts.tcl flow/scan_order.tcl flow/netlist.tcl $(COMMON)
$(STAMPS)/route.sum: $(STAMPS)/cts.sum
INPUTS_route = flow/route.tcl flow/cut_corners.tcl flow/supply_tips.tcl flow/pdn_cuts.tcl flow/extracted.tcl flow/rc.tcl $(COMMON)
$(STAMPS)/eco.sum: $(STAMPS)/route.sum
INPUTS_eco = flow/eco.tcl flow/extracted.tcl flow/netlist.tcl flow/rc.tcl $(COMMON)
$(STAMPS)/hold.sum: $(STAMPS)/eco.sum
INPUTS_hold = flow/hold_vt.tcl flow/extracted.tcl $(COMMON)
$(STAMPS)/tips.sum: $(STAMPS)/hold.sum
INPUTS_tips = flow/tips.tcl scripts/def_to_gds.py scripts/tip_patches.py scripts/metal_gaps.py scripts/gds_read.py $(COMMON)
$(STAMPS)/finish.sum: $(STAMPS)/tips.sum
INPUTS_finish = flow/finish.tcl flow/extracted.tcl $(COMMON)
$(STAMPS)/gds.sum: $(STAMPS)/finish.sum
INPUTS_gds = flow/backend.mk
$(STAMPS)/views.sum: $(STAMPS)/finish.sum
INPUTS_views = flow/views.tcl flow/levels.mk flow/sfe_func.sdc flow/sfe_shift.sdc flow/east_pin_order.txt

stitch: $(BUILD)/3_stitch.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
hold: $(BUILD)/5_hold.odb
tips: $(BUILD)/5_tips.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
gds: $(BUILD)/6_final.gds

# Scan chains stitched by location
$(BUILD)/3_stitch.odb $(BUILD)/scan_chains_placed.txt &: $(STAMPS)/stitch.sum | $(BUILD)/3_place.odb
	$(call STAGE,stitch,3_stitch)

# Clock tree, scan chains in the tree's order with their order for the shift
# simulation, then setup and hold repair against the built tree
$(BUILD)/4_cts.odb $(BUILD)/scan_chains.txt &: $(STAMPS)/cts.sum | $(BUILD)/3_stitch.odb $(BUILD)/scan_chains_placed.txt
	$(call STAGE,cts,4_cts)

# Several builds on one machine (other levels, other clones) share it by a
# lock file: the route stage, the repair stage and sign-off each hold it, so
# that no detailed routing runs beside another or beside a sign-off. The
# router peaks near 35 GB at the largest level. MACHINE_LOCK= turns it off.
MACHINE_LOCK ?= /tmp/hoopoe-sfe-machine.lock
HEAVY = $(if $(MACHINE_LOCK),flock $(MACHINE_LOCK) scripts/heavy.sh,)

# Global route with repair, then detailed route
$(BUILD)/5_route.odb $(BUILD)/5_route.spef &: $(STAMPS)/route.sum | $(BUILD)/4_cts.odb
	$(HEAVY) $(call STAGE,route,5_route)

# Slew, capacitance, setup and hold repair on the extracted routed wires,
# then detailed routing again from the same guides
$(BUILD)/5_eco.odb $(BUILD)/5_eco.spef &: $(STAMPS)/eco.sum | $(BUILD)/5_route.odb $(BUILD)/5_route.spef
	$(HEAVY) $(call STAGE,eco,5_eco)

# Hold misses that routing again left, mended by threshold voltage swaps
# that keep every wire
$(BUILD)/5_hold.odb: $(STAMPS)/hold.sum | $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef
	$(call STAGE,hold_vt,5_hold)

# Signal wire tips lengthened where they end beside a supply shape's tip on
# an adjacent track
$(BUILD)/5_tips.odb: $(STAMPS)/tips.sum | $(BUILD)/5_hold.odb
	$(call STAGE,tips,5_tips)

# Fill, final database, layout, netlist and parasitics. The database is
# written before extraction, so a failure later in the stage removes it.
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(STAMPS)/finish.sum | $(BUILD)/5_tips.odb
	$(call STAGE,finish,6_final) || (rm -f $(BUILD)/6_final.odb; exit 1)

# Stream the layout by the flow's KLayout merge. The merge puts port shapes
# on the pin datatype only, which the kit's DRC deck does not read, so each
# is copied to the drawing datatype of its layer in the top cell.
define COPY_PINS
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251:
        shapes = top.shapes(index)
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)
        copied += shapes.size()
layout.write(sys.argv[1])
print(f"Copied {copied} pin shapes to the drawing datatype in {sys.argv[1]}")
endef
export COPY_PINS
PYTHON_EXE ?= python3

$(BUILD)/6_final.gds: $(STAMPS)/gds.sum | $(BUILD)/6_final.def
	$(ORFS) do-gds
	$(PYTHON_EXE) -c "$$COPY_PINS" $@ || (rm -f $@; exit 1)

# Scan shift through every chain of the final netlist
check-scan-shift: $(BUILD)/6_final.v $(BUILD)/scan_chains.txt scripts/scan_shift_sim.tcl scripts/scan_shift_sim.sv
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) tclsh scripts/scan_shift_sim.tcl

# Spacing of every cut on V1 to V9 over the whole die of the GDS; sign-off
# runs the kit's deck on some windows of it only
check-cut-spacing: $(BUILD)/6_final.gds scripts/cut_spacing.py
	$(PYTHON_EXE) scripts/cut_spacing.py $(BUILD)/6_final.gds --report $(BUILD)/reports/cut_spacing.txt

# Spacing of M2 to M9 over the whole die of the GDS, at short edges and
# corners too, by the kit's design rule manual; the deck skips many of
# those gaps, and sign-off runs it on some windows only
check-metal-gaps: $(BUILD)/6_final.gds scripts/metal_gaps.py
	$(PYTHON_EXE) scripts/metal_gaps.py $(BUILD)/6_final.gds --threads $(NUM_CORES) --report $(BUILD)/reports/metal_gaps.txt

# No control output unknown after reset
check-fourstate: $(BUILD)/6_final.v scripts/fourstate_sim.tcl scripts/fourstate_sim.sv
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) tclsh scripts/fourstate_sim.tcl

# Clock skew at each corner
check-clock-skew: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/clock_skew.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=6_clock_skew_slow CHECK_CORNER=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=6_clock_skew_fast CHECK_CORNER=fast

# Clock tree slew at each corner and mode
check-clock-slew: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/clock_slew.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_slew_func_slow CHECK_CORNER=slow CHECK_SDC=$(CURDIR)/flow/sfe_func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_slew_func_fast CHECK_CORNER=fast CHECK_SDC=$(CURDIR)/flow/sfe_func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_slew_shift_slow CHECK_CORNER=slow CHECK_SDC=$(CURDIR)/flow/sfe_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=6_clock_slew_shift_fast CHECK_CORNER=fast CHECK_SDC=$(CURDIR)/flow/sfe_shift.sdc

# Share of SLVT cells
check-slvt: $(BUILD)/6_final.odb scripts/slvt_share.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=6_slvt_share

# Final utilization against the floorplan's start
check-utilization: $(BUILD)/6_final.odb $(BUILD)/1_synth.odb scripts/utilization.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=6_utilization

# Stall enable and challenge broadcast slack at SS on the routed database
check-stall-chal: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/stall_chal_slack.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stall_chal_slack.tcl RUN_LOG_NAME_STEM=6_stall_chal_slack \
		STAGE_DATABASE=6_final.odb CHECK_SPEF=$(CURDIR)/$(BUILD)/6_final.spef

# Cells of the level's final database by origin and by the stage that added
# them, read from every stage database in $(BUILD). Nothing is built first,
# so a missing database fails the target.
OPENROAD_EXE ?= openroad
CELL_ORIGIN_REPORT ?= $(BUILD)/reports/cell_origin.txt
.PHONY: cell-origin
cell-origin:
	LEVEL=$(LEVEL) BUILD=$(BUILD) CELL_ORIGIN_REPORT=$(CELL_ORIGIN_REPORT) $(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 scripts/cell_origin.tcl

# Hand-off views in $(BUILD)/views: the abstract (LEF) and a timing model
# (Liberty) at SS and at FF, each corner in a session of its own, with the
# GDS, the netlist, its parasitics, the constraints by mode and the east
# edge's pin order. Each view carries the level's name, so that a library
# holding both levels gets no two macros of one name. The constraints keep
# their names.
VIEWS = $(BUILD)/views

# Name of the block in every level's database (the flow's DESIGN_NAME)
BLOCK_NAME = sfe

# Copy a view written under the block's name to the level's name. A text
# view is copied line by line, and exactly the lines that name the block
# may change (MACRO, FOREIGN and END in the abstract, the module line of
# the netlist, *DESIGN in the parasitics), each found exactly once, or the
# copy is removed and the step fails. The layout's top cell is renamed by
# KLayout, and at the block's own name the layout is copied unread.
define NAME_VIEW
import os
import re
import shutil
import sys
kind, source, target, block, level = sys.argv[1:]
patterns = {
    "abstract": [rf"^MACRO ({block})$$", rf"^\s+FOREIGN ({block}) ", rf"^END ({block})$$"],
    "netlist": [rf"^module ({block}) \("],
    "parasitics": [rf'^\*DESIGN "({block})"$$'],
}
try:
    if kind == "layout" and level == block:
        shutil.copyfile(source, target)
    elif kind == "layout":
        import klayout.db as db
        layout = db.Layout()
        layout.read(source)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [block]:
            raise ValueError(f"top cells {tops}, expected {block}")
        if layout.cell(level) is not None:
            raise ValueError(f"a cell {level} is already in the layout")
        layout.rename_cell(layout.top_cell().cell_index(), level)
        layout.write(target)
    else:
        found = [0] * len(patterns[kind])
        changed = 0
        with open(source, newline="") as reader, open(target, "w", newline="") as writer:
            for line in reader:
                for number, pattern in enumerate(patterns[kind]):
                    match = re.match(pattern, line.rstrip("\r\n"))
                    if match:
                        found[number] += 1
                        renamed = line[:match.start(1)] + level + line[match.end(1):]
                        changed += renamed != line
                        line = renamed
                        break
                writer.write(line)
        for pattern, count in zip(patterns[kind], found):
            if count != 1:
                raise ValueError(f"{count} lines match {pattern}, expected exactly 1")
        print(f"{changed} of {len(found)} lines naming {block} changed to {level}")
except (OSError, ValueError) as error:
    if os.path.exists(target):
        os.remove(target)
    sys.exit(f"VIEWS FAIL: {kind} {source}: {error}")
print(f"Wrote {target} ({kind}, {level})")
endef
export NAME_VIEW
RENAME = $(PYTHON_EXE) -c "$$NAME_VIEW"

$(VIEWS)/$(LEVEL)_ss.lib $(VIEWS)/$(LEVEL).lef &: $(STAMPS)/views.sum | $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_slow VIEW_CORNER=slow
	$(RENAME) abstract $(BUILD)/objects/views/$(BLOCK_NAME).lef $(VIEWS)/$(LEVEL).lef $(BLOCK_NAME) $(LEVEL)

$(VIEWS)/$(LEVEL)_ff.lib: $(STAMPS)/views.sum | $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_fast VIEW_CORNER=fast

views: $(VIEWS)/$(LEVEL)_ss.lib $(VIEWS)/$(LEVEL)_ff.lib $(VIEWS)/$(LEVEL).lef $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef
	$(RENAME) layout $(BUILD)/6_final.gds $(VIEWS)/$(LEVEL).gds $(BLOCK_NAME) $(LEVEL)
	$(RENAME) netlist $(BUILD)/6_final.v $(VIEWS)/$(LEVEL).v $(BLOCK_NAME) $(LEVEL)
	$(RENAME) parasitics $(BUILD)/6_final.spef $(VIEWS)/$(LEVEL).spef $(BLOCK_NAME) $(LEVEL)
	for sdc in sfe_func sfe_shift; do \
		{ echo "# Level $(LEVEL): the core period in ps that the constraints below read"; \
		  echo "set ::env(SFE_CORE_PERIOD_PS) $(SFE_CORE_PERIOD_PS)"; echo; \
		  cat flow/$$sdc.sdc; } > $(VIEWS)/$$sdc.sdc; \
	done
	cp flow/east_pin_order.txt $(VIEWS)/
	@ls -l $(VIEWS)

# Hand-off views against the routed database: the level's name in every
# view, the abstract, the model at each corner in a session of its own,
# and the netlist with its parasitics
check-views: views scripts/check_views.tcl
	@failed=""; \
	for step in names abstract slow fast netlist; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=6_check_views_$$step CHECK_STEP=$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK VIEWS FAIL ($(LEVEL)):$$failed"; exit 1; fi; \
	echo "CHECK VIEWS PASS ($(LEVEL)): names, abstract, models at SS and FF, netlist and parasitics"

# Figures of the integration guide for the level, from the final database,
# its views and logs, and the sign-off's report in SIGNOFF_REPORTS, where
# sign-off writes it for the level. Each corner's clock arrivals are read in
# a session of its own. Nothing is built first, so a missing file fails the
# target.
SIGNOFF_REPORTS ?= build/signoff/$(LEVEL)
.PHONY: integration-figures
integration-figures:
	for corner in slow typical fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/integration_figures.tcl RUN_LOG_NAME_STEM=6_integration_figures_$$corner FIGURES_CORNER=$$corner || exit 1; \
	done
	python3 scripts/integration_figures.py $(LEVEL) $(BUILD) $(SIGNOFF_REPORTS)

# Every back-end check, each run to the end before the result is taken
check-backend:
	@failed=""; \
	for target in check-scan-shift check-fourstate check-clock-skew check-clock-slew check-slvt check-utilization check-stall-chal check-cut-spacing check-metal-gaps check-views cell-origin; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi; \
	echo "Every back-end check passed"

# Everything from the RTL to a routed GDS, the hand-off views, the project's
# own back-end checks, then the whole sign-off. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv. Each part runs to its end before the result is taken.
# Sign-off holds the machine's lock (MACHINE_LOCK), so that it never runs
# beside another build's detailed routing.
signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory check-backend || status=1; \
	$(HEAVY) signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status
