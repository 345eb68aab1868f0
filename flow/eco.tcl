# Hoopoe-SFE routed-database repair

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 5_route.odb

set block [ord::get_db_block]

# Extract the routed wires and time them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report setup and hold slack at each corner, in the library's time unit (ps)
proc report_corners {title} {
  puts $title
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Note each instance's master and place, to find what the repair touches
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

report_corners "Before the repair, extracted"
report_check_types -max_slew -max_capacitance -violators

# Repair slew and capacitance on the extracted wires, then setup and hold,
# with new and resized cells free to move and every other cell held in
# place. The slew margin leaves room for the new cells' wires, which are
# only estimated here.
set before [snapshot]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
report_corners "After the repair, before routing"

# Route again every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
puts "Cells added: [expr {[llength [$block getInsts]] - [dict size $before]}]; nets to route again: [dict size $changed]"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect
check_placement -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Count the router's remaining violations
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Detailed routing violations after the repair: $violations"
report_design_area

save_stage 5_eco.odb
