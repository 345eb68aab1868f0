# Procedures shared by the stages that work on routed wires

# Extract the routed wires and write them to a SPEF file. Extraction drops
# the router's patches from the database, so a stage that keeps routed
# wires saves its database first, or reads the SPEF file of an earlier one.
proc write_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Read a SPEF file at each corner, and read the constraints again with the
# tree built, so that the port budgets count from its arrivals
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

proc read_extracted {spef} {
  write_extracted $spef
  read_parasitics $spef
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
