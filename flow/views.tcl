# Hoopoe-SFE hand-off views: the abstract (LEF) and one timing model (Liberty)
#
# Runs once for each corner, in a session of its own (VIEW_CORNER = slow or
# fast): with both corners loaded, a model written for the fast corner takes
# clock-to-output delays from the slow one. The model is written from the
# functional constraints without their driving cells, which would otherwise
# be counted into every arc from a port.

set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# The functional constraints as sign-off reads them (scan_en held at 0 by
# case analysis), with the tree built, less set_driving_cell and set_load.
# The model writer counts a port's load again under every point of its
# output tables, which made R6's clock-to-output arcs up to 14.9 ps slow at
# SS against flat timing.
unset -nocomplain ::env(SFE_SCAN_EN_FREE)
set file [open $::env(SDC_FILE)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "No set_driving_cell or set_load found in $::env(SDC_FILE)"
}
set sdc $views/sfe_views.sdc
set file [open $sdc w]
puts $file "# Written by flow/views.tcl from [file tail $::env(SDC_FILE)] without its $dropped set_driving_cell and set_load lines"
puts $file [join $kept "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Name the model after the level
set level $::env(SFE_LEVEL)
set names {slow ss fast ff}
set suffix [dict get $names $corner]
write_timing_model -scene $corner -library_name ${level}_$suffix -cell_name $level $views/${level}_$suffix.lib
puts "Wrote $views/${level}_$suffix.lib, library ${level}_$suffix, cell $level"

# The abstract does not depend on the corner, so the slow corner's session
# writes it. Its macro takes the block's name, which is DESIGN_NAME at every
# level and which OpenROAD cannot change, so the views rule renames the
# macro in a copy of this file.
if {$corner eq "slow"} {
  set abstract $::env(OBJECTS_DIR)/views/$::env(DESIGN_NAME).lef
  file mkdir [file dirname $abstract]
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "Wrote $abstract"
}
