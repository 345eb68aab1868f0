# Parasitic estimate against extraction

source $::env(PROJECT_DIR)/flow/load.tcl

# Check for a single slow corner, so that each session times one corner
if {$::env(CORNERS) ne "slow"} {
  error "Run one corner per session: CORNERS=slow, not '$::env(CORNERS)'"
}
load_stage $::env(CORRELATION_DATABASE)

set output $::env(CORRELATION_OUTPUT)
file mkdir [file dirname $output]
set parasitics $::env(CORRELATION_PARASITICS)
puts "Correlation session: $parasitics parasitics on $::env(CORRELATION_DATABASE), output $output"

# Load the extracted wires, or estimate from the global route guides held
# in the database, with the proposed settings on top of the platform's
if {$parasitics eq "extracted"} {
  read_spef -corner slow $::env(CORRELATION_SPEF)
} elseif {$parasitics eq "estimate"} {
  if {[info exists ::env(CORRELATION_RC)] && $::env(CORRELATION_RC) ne ""} {
    puts "Estimate settings from $::env(CORRELATION_RC)"
    source $::env(CORRELATION_RC)
  }
  estimate_parasitics -global_routing -spef_file $output.spef
} else {
  error "CORRELATION_PARASITICS must be extracted or estimate, not '$parasitics'"
}

# Time the built tree against the port budgets
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the summary
set scene [sta::find_scene slow]
set summary [open $output.summary w]
puts $summary [format "wns %.2f" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
puts $summary [format "tns %.2f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
close $summary
puts [format "Setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]

# Return the pins or ports named in a file, one a line
proc read_pins {path} {
  set file [open $path]
  set pins {}
  foreach name [split [string trim [read $file]] "\n"] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "No pin or port $name"
    }
    lappend pins $pin
  }
  close $file
  return $pins
}

# Write the worst endpoints with their slack, and their paths
set count $::env(CORRELATION_PATHS)
set ends [open $output.endpoints.tsv w]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  puts $ends "[get_full_name [[$path_end path] pin]]\t[sta::time_sta_ui [$path_end slack]]"
}
close $ends
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json -fields {slew capacitance input_pin net} > $output.paths.json
puts "Wrote the worst $count paths of each group"

# Write the paths to another session's endpoints
if {[info exists ::env(CORRELATION_ENDPOINTS)] && $::env(CORRELATION_ENDPOINTS) ne ""} {
  set pins [read_pins $::env(CORRELATION_ENDPOINTS)]
  report_checks -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
    -format json -fields {slew capacitance input_pin net} > $output.matched.json
  puts "Wrote the paths to [llength $pins] given endpoints"
}

# Write each sampled net's arrivals and slews at its driver and loads
if {[info exists ::env(CORRELATION_NETS)] && $::env(CORRELATION_NETS) ne ""} {
  set file [open $::env(CORRELATION_NETS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set table [open $output.nets.tsv w]
  foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "No net $name"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set direction [get_property $pin direction]
      puts $table [join [list $name [get_full_name $pin] $direction \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] "\t"]
    }
  }
  close $table
  puts "Wrote the arrivals of [llength $names] sampled nets"
}
