# Procedures shared by the stages that work on routed wires

# Extract the routed wires, write them to a SPEF file, read it at each
# corner, and read the constraints again with the tree built, so that the
# port budgets count from its arrivals
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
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

# Count the violations in a detailed router's report; a missing report
# means none were written
proc count_route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $violations
}
