# Stall enable and challenge broadcast slack

source $::env(PROJECT_DIR)/flow/load.tcl
puts "Loading $::env(STAGE_DATABASE)"
load_stage $::env(STAGE_DATABASE)
estimate_parasitics -placement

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
report_worst "Stall to every endpoint" -from $stall_registers
report_worst "Stall to clock gate enables" -from $stall_registers -to $enables
report_worst "Any path through clock gate enables" -to $enables

# Challenge broadcast
report_worst "Challenge capture to its consumers" -from $capture_registers
