# Stage database loading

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
