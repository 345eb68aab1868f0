# Hoopoe-SFE flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME = sfe
export DESIGN_NICKNAME = sfe

# Level: its define and core period (flow/levels.mk)
include $(PROJECT_DIR)/flow/levels.mk
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sfe_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/flow/sfe_shift.sdc
# The flow times and repairs with scan_en free (see flow/sfe_func.sdc)
export SFE_SCAN_EN_FREE = 1

# Memories
export MEMORY_MASTER = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MEMORY_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MEMORY_MASTER).lib

# Synthesis
# DONT_USE_CELLS is given on make's command line by the top Makefile,
# because the platform overwrites any value set here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(SFE_CORE_PERIOD_PS)

# The resizer may size scan flops and clock gates, which synthesis must not map.
# Synthesis gives about a fifth of the cells SLVT, so repair adds none, to keep
# the share under a quarter.
export RESIZER_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# Corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 0.54
export MEMORY_STRIP_HEIGHT = 15
export MEMORY_HALO = 1.08
export MEMORY_ORDER = u_basis_lo u_basis_hi u_code_even u_code_odd u_table u_weight
# Each channel holds five hold buffers for every memory input that faces it
# at half density, beside the halos
export HOLD_BUFFERS_PER_INPUT = 5
export CHANNEL_DENSITY = 0.5
export MACRO_ROWS_HALO_X = $(MEMORY_HALO)
export MACRO_ROWS_HALO_Y = $(MEMORY_HALO)

# Pins
export PIN_LAYERS_WEST_EAST = M4 M6
export PIN_LAYERS_NORTH_SOUTH = M5 M7
export EAST_PIN_ORDER = $(PROJECT_DIR)/flow/east_pin_order.txt

# Power grid
export POWER_STRAP_PITCH = 16.2
export POWER_STRAP_WIDTH = 1.6
# The net of the westmost M9 strap. In sfe3 the challenge's input buffers
# in the two top cell rows draw 2.6 times sfe's current, since each bit
# loads three multipliers. With VSS first, the VDD rail between those rows
# is fed from one side over the 12.2 um west of the first VDD strap, which
# read 3.10% of drop in run R17; with VDD first the same database read
# 1.91% on VDD and 1.60% on VSS (trial T10).
ifeq ($(SFE_LEVEL),sfe3)
export POWER_STRAP_FIRST = POWER
else
export POWER_STRAP_FIRST = GROUND
endif
export MEMORY_STRAP_PITCH = 4.32

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MIN_POWER_LAYER = M8
export MAX_POWER_LAYER = M9

# Placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
