# Stage database loading and reports

# Read the libraries of both corners, a stage database and the functional constraints
proc load_stage {database} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }

  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(RESIZER_DONT_USE_CELLS)
}

# Write a stage database and say so
proc save_stage {database} {
  write_db $::env(RESULTS_DIR)/$database
  puts "Saved $::env(RESULTS_DIR)/$database"
}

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

# Delay each scan input that misses hold by more than the margin (ps) with a
# buffer of its own. A scan input shares its driver with functional loads,
# whose setup paths keep the resizer from buffering the driver.
proc delay_scan_inputs {buffer margin rounds prefix estimate} {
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
      set name ${prefix}_${round}_$index
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      incr index
    }
    estimate_parasitics -$estimate
  }
}
