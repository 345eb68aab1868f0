# Setup paths by class at the slow corner
#
# Takes every setup endpoint of the functional mode at SS (one path for each,
# the worst), sorts it into the first class whose rule matches its start and
# end, and reports for each class the failing endpoints, the worst slack and
# its path. The stall class also gives the clock arrivals of the copy that
# starts the path and of the gate that ends it. Parasitics as in
# scripts/stall_chal_slack.tcl: CHECK_SPEF (extracted, routed),
# CHECK_GLOBAL_ROUTE (the guides held in a routed stage's database),
# CHECK_TREE (placement estimate with the built tree's clocks) or placement
# estimates with ideal clocks. An endpoint that no rule matches goes to "other", so
# every endpoint is counted once.

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/netlist.tcl
puts "Loading $::env(STAGE_DATABASE)"
load_stage $::env(STAGE_DATABASE)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set timing "extracted parasitics from $::env(CHECK_SPEF), clocks propagated"
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)] && $::env(CHECK_GLOBAL_ROUTE) ne ""} {
  source $::env(PROJECT_DIR)/flow/rc.tcl
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)
  set timing "global route estimates with the layer values of flow/rc.tcl, clocks propagated"
} elseif {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE) ne ""} {
  time_built_tree
  set timing "placement estimates, clocks of the built tree propagated"
} else {
  estimate_parasitics -placement
  set timing "placement estimates, ideal clocks"
}
set period [get_property [get_clocks core_clk] period]
puts "Timing: $timing; core_clk period $period ps"

# Classes, in the order in which they are tried. Each rule is a Tcl
# expression over: start (full name of the start pin or port), end (full
# name of the end pin or port), start_port and end_port (1 for a port),
# start_memory and end_memory (1 for a memory pin), end_gate (1 for a clock
# gate's enable).
set classes {
  west_port_to_gate_enable {$start_port && [string match west_* $start] && $end_gate}
  east_credit_to_stall {$start_port && [string match east_*credit $start] && [string match -nocase *stall* $end]}
  stall_to_gate_enable {[string match -nocase *stall* $start] && $end_gate}
  other_to_gate_enable {$end_gate}
  beat_select_to_operand {[string match *select_copy* $start] && [string match *operand_*_q* $end]}
  twiddle_read_to_m0 {[regexp {^u_(basis_lo|basis_hi|twiddle)/} $start] && [string match *multiplier?0?.operand_a_q* $end]}
  memory_output {$start_memory}
  memory_input {$end_memory}
  challenge_copy {!$start_port && [string match -nocase *chal* $start] && ![string match *u_tower_mul* $start]}
  multiplier_stage {[string match *u_tower_mul* $start] || [string match *u_tower_mul* $end]}
  west_port {($start_port && [string match west_* $start]) || ($end_port && [string match west_* $end])}
  east_port {($start_port && [string match east_* $start]) || ($end_port && [string match east_* $end])}
  north_port {($start_port && [string match north_* $start]) || ($end_port && [string match north_* $end])}
  other_port {$start_port || $end_port}
  other {1}
}

proc is_memory_pin {object} {
  if {[string first / [get_full_name $object]] < 0} {
    return 0
  }
  set cell [get_cells -of_objects $object]
  return [string match fakeram* [get_property $cell ref_name]]
}

# Clock arrival (late, rising) at a register's or gate's clock pin, in ps
proc clock_arrival {pin_object} {
  if {[string first / [get_full_name $pin_object]] < 0} {
    return "port"
  }
  set cell [get_cells -of_objects $pin_object]
  set clock_pin [get_pins -quiet -of_objects $cell -filter {is_clock == 1}]
  if {![llength $clock_pin]} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter {lib_pin_name == CLK}]
  }
  if {![llength $clock_pin]} {
    return "none"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $clock_pin 0] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [$path arrival]]]
}

set path_ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $path_ends]} {
  error "No timed setup path found"
}
puts "Setup endpoints timed at SS: [llength $path_ends]"

set counts {}
set failing {}
set worst {}
foreach {class rule} $classes {
  dict set counts $class 0
  dict set failing $class 0
}
set total_failing 0
set listed {}
set dump ""
if {[info exists ::env(CLASSES_DUMP)] && $::env(CLASSES_DUMP) ne ""} {
  set dump [open $::env(CLASSES_DUMP) w]
}
foreach path_end $path_ends {
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set end_pin [$path_end pin]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  set start_memory [is_memory_pin $start_pin]
  set end_memory [is_memory_pin $end_pin]
  set end_gate [expr {!$end_port && [string match ICG* [get_property [get_cells -of_objects $end_pin] ref_name]] \
    && [get_property $end_pin lib_pin_name] eq "ENA"}]
  set slack [sta::time_sta_ui [$path_end slack]]
  foreach {class rule} $classes {
    if {[expr $rule]} break
  }
  dict incr counts $class
  if {$dump ne ""} {
    puts $dump [format "%s %s %.2f" $end $class $slack]
  }
  if {$slack < 0} {
    dict incr failing $class
    incr total_failing
    if {[dict get $failing $class] <= 10} {
      dict lappend listed $class [format "  %8.1f  %s -> %s" $slack $start $end]
    }
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack $start $end $path_end $start_pin $end_pin]
  }
}

if {$dump ne ""} {
  close $dump
  puts "Endpoint slacks written to $::env(CLASSES_DUMP)"
}

puts [format "\n%-24s %9s %9s %10s  %s" class endpoints failing "worst, ps" "worst path"]
foreach {class rule} $classes {
  if {![dict exists $worst $class]} {
    puts [format "%-24s %9d %9d %10s" $class 0 0 -]
    continue
  }
  lassign [dict get $worst $class] slack start end
  puts [format "%-24s %9d %9d %10.1f  %s -> %s" $class [dict get $counts $class] [dict get $failing $class] $slack $start $end]
}
puts [format "%-24s %9d %9d" total [llength $path_ends] $total_failing]

# The first failing endpoints of each class
dict for {class lines} $listed {
  puts "\nFailing in $class (worst first, at most 10):"
  puts [join $lines \n]
}

# Clock arrivals of the stall class's worst path and of the east credit class's end
foreach class {stall_to_gate_enable east_credit_to_stall} {
  if {![dict exists $worst $class]} continue
  lassign [dict get $worst $class] slack start end path_end start_pin end_pin
  puts [format "\n%s: clock arrival at SS %s ps at the start (latest), %.1f ps at the end (as the path takes it)" $class \
    [clock_arrival $start_pin] [sta::time_sta_ui [$path_end target_clk_delay]]]
}

# The worst path of each class in full
foreach {class rule} $classes {
  if {![dict exists $worst $class]} continue
  lassign [dict get $worst $class] slack start end path_end
  puts "\n=== $class: worst path, $slack ps"
  sta::report_path_end $path_end
}
puts "PATH CLASSES DONE: [llength $path_ends] endpoints, $total_failing failing at SS"
