# Corner loading for the back-end checks

# Read one corner's libraries, a stage's layout and its parasitics, which
# are either a SPEF file or the placement estimate
proc read_corner {corner database parasitics} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  switch -- $corner {
    slow {set libraries $::env(SLOW_LIB_FILES)}
    fast {set libraries $::env(FAST_LIB_FILES)}
    default {error "Unknown corner $corner"}
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/$database
  if {$parasitics eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
}
