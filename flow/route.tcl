# Hoopoe-SFE routing

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 4_cts.odb

# Time the built tree against the port budgets
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Route signals on M2 to M7 and clocks from M4. M2 and M3 carry most of the
# pin access, so they keep more spare tracks than the upper layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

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

# Time with global route parasitics
estimate_parasitics -global_routing
report_corners "After global routing"

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# Delay each scan input that misses hold by more than the margin with a
# buffer of its own. A scan input shares its driver with functional loads,
# whose setup paths keep the resizer from buffering the driver.
proc delay_scan_inputs {buffer margin rounds} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach pin [get_pins -hierarchical */SI] {
      if {[get_property $pin slack_min] < $margin} {
        lappend short $pin
      }
    }
    puts "Scan input hold round $round: [llength $short] scan inputs under the margin"
    if {![llength $short]} {
      return
    }
    set index 0
    foreach pin $short {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name route_scan_hold_${round}_$index
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      incr index
    }
    estimate_parasitics -global_routing
  }
}

# Repair the worst setup paths, then hold with the margin of the tree stage
# (ps). The tree stage repaired setup at every endpoint, and a second pass
# over all of them here took over half an hour for little gain.
set hold_margin 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 -verbose
delay_scan_inputs BUFx2_ASAP7_75t_R $hold_margin 4
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corners "After repair at global routing"

# Repair antennas where the technology states rules
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antennas_global_route.log]
if {$antennas} {
  repair_antennas -iterations 5
  check_placement -verbose
}
write_guides $::env(RESULTS_DIR)/route.guide
save_stage 5_1_grt.odb

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/antennas_detailed_route.log

# Count the router's remaining violations
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Detailed routing violations: $violations"
report_design_area

save_stage 5_route.odb
