# Hoopoe-SFE clock skew

set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(STAGE_DATABASE)] ? $::env(STAGE_DATABASE) : "6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set limit 80

# Read one corner's libraries, the layout and its parasitics
source $::env(PROJECT_DIR)/scripts/read_corner.tcl
read_corner $corner $database $parasitics

# Propagate the clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "Clock skew of core_clk at the $corner corner, $database, parasitics from $parasitics"

# Collect the clock pins of the core registers and the memories
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    set lib_pin [get_lib_pins -quiet */[$master getName]/[$mterm getName]]
    if {![llength $lib_pin] || ![get_property [lindex $lib_pin 0] is_register_clock]} continue
    set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
    dict set sinks [get_full_name $pin] $pin
    incr memories
  }
}
puts "Clock pins: [dict size $sinks], of which $memories on memories"
if {[dict size $sinks] == 0} {
  error "No clock pin found on core_clk"
}

# Measure the latest and the earliest arrival of the rising edge at each pin
sta::find_timing_cmd 1
set failed 0
foreach side {max min} {
  set arrivals {}
  foreach {name pin} $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      error "No clock arrives at $name"
    }
    lappend arrivals [list [sta::time_sta_ui [$path arrival]] $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set skew [expr {$latest - $earliest}]
  set label [expr {$side eq "max" ? "Late" : "Early"}]
  puts [format "%s arrivals: %.1f ps at %s to %.1f ps at %s, mean %.1f ps, skew %.1f ps" $label \
    $earliest $earliest_pin $latest $latest_pin [expr {$total / [llength $arrivals]}] $skew]
  if {$skew > $limit} {
    incr failed
  }
}

if {$failed} {
  error "CLOCK SKEW FAIL at the $corner corner: over $limit ps"
}
puts "CLOCK SKEW PASS at the $corner corner: within $limit ps"
