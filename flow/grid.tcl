# Hoopoe-SFE taps and power grid

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/pdn_cuts.tcl
load_stage 2_3_scan.odb

# Cut the rows around the memories and add well taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MEMORY_HALO) -halo_width_y $::env(MEMORY_HALO)

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2 stacked up to M9 straps, which carry the pins.
# The stack's cut pitch is the one that V8 needs, which also keeps the V6
# cuts 45 nm apart, and its two columns leave most vertical tracks free.
set pitch $::env(POWER_STRAP_PITCH)
set strap $::env(POWER_STRAP_WIDTH)
set spacing [expr {$pitch / 2 - $strap}]
define_pdn_grid -name core -voltage_domains CORE -pins $::env(MAX_POWER_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $::env(MAX_POWER_LAYER) -width $strap -spacing $spacing -pitch $pitch \
  -offset [expr {$pitch / 4}] -starts_with $::env(POWER_STRAP_FIRST) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $::env(MAX_POWER_LAYER)] -cut_pitch {0.114 0.114} -max_columns 2

# M5 straps over each memory reach its M4 supply pins, and M8 straps across
# the memory row join them to the M9 straps. M8 crosses no cell rail there,
# because a strap over a rail would block the rail's stacked vias.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $::env(MEMORY_MASTER) \
  -halo [lrepeat 4 $::env(MEMORY_HALO)]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing [expr {$::env(MEMORY_STRAP_PITCH) / 2 - 0.12}] \
  -pitch $::env(MEMORY_STRAP_PITCH) -offset 1.0
add_pdn_stripe -grid memory -layer $::env(MIN_POWER_LAYER) -width $strap -spacing $spacing -pitch $pitch \
  -offset [expr {$pitch / 4}]
add_pdn_connect -grid memory -layers {M4 M5}
# Six rows of cuts keep each M6 and M7 landing under the 640 nm that M6.W.2
# allows across a horizontal wire; a full-width stack under the 1.6 um M8
# strap breaks it.
add_pdn_connect -grid memory -layers [list M5 $::env(MIN_POWER_LAYER)] -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid memory -layers [list $::env(MIN_POWER_LAYER) $::env(MAX_POWER_LAYER)] -cut_pitch {0.114 0.114}

pdngen

# Where the core grid's rail stacks meet a memory grid's arrays under one M9
# strap, keep only the larger via (flow/pdn_cuts.tcl)
remove_crowded_grid_vias

# Hold both supplies to a connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_4_grid.odb
