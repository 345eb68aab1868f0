# Hoopoe-SFE levels
#
# sfe at two multipliers, the derivative sfe3 at three, or the speed grade
# sfe_1g2 at two and 1.2 GHz, from the same RTL. Each define is the one that
# the level's design description sets for sign-off. The core period in ps is
# the level's: both SDC files and synthesis read it from here through the
# flow's environment, the hand-off constraints carry it, and sign-off takes
# it from the level's configuration. Read by flow/config.mk and the Makefile.
export SFE_LEVEL ?= sfe
ifeq ($(SFE_LEVEL),sfe3)
export VERILOG_DEFINES = -D SFE_MULTIPLIERS=3
export SFE_CORE_PERIOD_PS = 937.5
else ifeq ($(SFE_LEVEL),sfe_1g2)
export VERILOG_DEFINES = -D SFE_SPEED_GRADE_1G2
export SFE_CORE_PERIOD_PS = 833.3
export CLOCK_GATE_SINKS = 64
export NORTH_PORT_BAND = 8.1
export CLOCK_BUFFER_DISTANCE = 60
else ifeq ($(SFE_LEVEL),sfe)
export SFE_CORE_PERIOD_PS = 937.5
else
$(error SFE_LEVEL is $(SFE_LEVEL), not sfe, sfe3 or sfe_1g2)
endif

# Registers that one clock gate may drive before the tree stage splits it (0
# leaves every gate whole). Only the speed grade's enables need the later
# clock of a small gate.
export CLOCK_GATE_SINKS ?= 0

# Longest tree wire in um between the clock tree builder's buffers (0 for the
# builder's own choice). The speed grade's north band sits far from the
# tree's inner buffers, whose long wires then spread its clock across the
# corners (flow/cts.tcl).
export CLOCK_BUFFER_DISTANCE ?= 0

# Depth in um of the band along the north edge that holds the north ports'
# registers and the logic between them and the pins (0 for none), for the
# speed grade's shorter north paths
export NORTH_PORT_BAND ?= 0

# Nets (a pattern) whose long wires the route stage spaces one track from
# their neighbours (empty for none). Spacing the 221 long twiddle nets of
# sfe_1g2 left detailed routing at 16,322 violations after 28 minutes of its
# second pass (trial T13), so no level sets it.
export SPACED_NETS ?=
