# Stall enable and challenge broadcast slack

source $::env(PROJECT_DIR)/flow/load.tcl
puts "Loading $::env(STAGE_DATABASE)"
load_stage $::env(STAGE_DATABASE)

# Extracted parasitics on a routed database, else placement estimates. With
# the tree built, the port budgets count from its mean arrival.
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "Parasitics from $::env(CHECK_SPEF), clocks propagated"
} elseif {[info exists ::env(CHECK_TREE)]} {
  time_built_tree
  puts "Parasitics estimated from placement, clocks of the built tree propagated"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Report the worst setup slack at the slow corner among the paths that match
proc report_worst {label args} {
  set path_ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  if {![llength $path_ends]} {
    error "$label: no timed path found"
  }
  set worst [lindex $path_ends 0]
  set path [$worst path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$worst pin]]
  set slack [expr {[$worst slack] * 1e12}]
  puts [format "%-44s %8.1f ps over %5d endpoints, worst %s -> %s" \
    $label $slack [llength $path_ends] $start $end]
  sta::report_path_end $worst
  return $slack
}

# Find the clock gates and their enables
set gates [get_cells -quiet -filter {ref_name =~ ICG*} *]
set enables [get_pins -quiet -of_objects $gates -filter {lib_pin_name == ENA}]
puts "Clock gates found: [llength $gates]"
if {![llength $enables]} {
  error "No clock gate enable found"
}

# Find the stall registers: registers named for the stall that reach a clock gate enable
set stall_registers {}
foreach register [all_registers -cells] {
  if {![string match -nocase *stall* [get_full_name $register]]} continue
  if {[llength [find_timing_paths -from $register -to $enables -path_delay max]]} {
    lappend stall_registers $register
  }
}
puts "Stall registers found: [llength $stall_registers]"
foreach register $stall_registers {
  puts "  [get_full_name $register]"
}
if {![llength $stall_registers]} {
  error "No stall register that reaches a clock gate enable"
}

# Find the challenge capture registers: the endpoints of the north challenge data
set capture_registers {}
foreach path_end [find_timing_paths -from [get_ports north_chal_data*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set register [get_cells -of_objects [$path_end pin]]
  if {$register ni $capture_registers} {
    lappend capture_registers $register
  }
}
puts "Challenge capture registers found: [llength $capture_registers]"
if {![llength $capture_registers]} {
  error "No register captures the north challenge data"
}

# Stall enable
set judged {}
lappend judged "Stall to every endpoint" [report_worst "Stall to every endpoint" -from $stall_registers]
lappend judged "Stall to clock gate enables" [report_worst "Stall to clock gate enables" -from $stall_registers -to $enables]
report_worst "Any path through clock gate enables" -to $enables

# Challenge broadcast
lappend judged "Challenge capture to its consumers" [report_worst "Challenge capture to its consumers" -from $capture_registers]

# The stall and the challenge must meet setup at the slow corner
set missed 0
foreach {label slack} $judged {
  if {$slack < 0} {
    puts "STALL_CHAL FAIL: $label misses setup by [format %.1f [expr {-$slack}]] ps"
    incr missed
  }
}
if {$missed} {
  error "$missed of the stall and challenge broadcasts miss setup at the slow corner"
}
puts "STALL_CHAL PASS: the stall and the challenge meet setup at the slow corner"
