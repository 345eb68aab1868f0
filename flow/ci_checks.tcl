# Hoopoe-SFE flow checks for CI

source $::env(PROJECT_DIR)/flow/load.tcl

# Read the constraints as sign-off does, with scan_en held by case
# analysis rather than left free as the flow's repair has it
unset -nocomplain ::env(SFE_SCAN_EN_FREE)
puts "Loading $::env(STAGE_DATABASE)"
load_stage $::env(STAGE_DATABASE)
estimate_parasitics -placement
set failures 0

# Every endpoint, register and port is constrained. Scan inputs stay open
# until the chains are stitched, and only those may be unconstrained. The
# resets are asynchronous inputs, bounded by maximum delays alone, so only
# they may lack an input delay.
puts "Checking timing constraints"
set block [ord::get_db_block]
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}
set report [file join $::env(REPORTS_DIR) ci_check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  -multiple_clock -generated_clocks > $report
set file [open $report]
set lines [split [string trim [read $file]] \n]
close $file
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set asynchronous_inputs {core_rst_n ring_rst_n}
set asynchronous_endpoints {u_sync_core_reset/first_q*/D u_sync_ring_reset/first_q*/D}
set listed_scan_inputs 0
set other_lines {}
set section ""
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> section]} {
    if {$section ne "unconstrained endpoints" && $section ne "input ports missing set_input_delay"} {
      lappend other_lines $line
    }
  } elseif {[regexp {^\s+\S+/SI$} $line]} {
    incr listed_scan_inputs
  } elseif {$section eq "input ports missing set_input_delay" && [string trim $line] in $asynchronous_inputs} {
    continue
  } elseif {$section eq "unconstrained endpoints" && [matches_any $asynchronous_endpoints [string trim $line]]} {
    continue
  } else {
    lappend other_lines $line
  }
}
puts "  $listed_scan_inputs unconstrained scan inputs, $open_scan_inputs open until stitching"
foreach line $other_lines {
  puts "  $line"
}
if {[llength $other_lines] || $listed_scan_inputs > $open_scan_inputs} {
  puts "FAIL: check_setup reports unconstrained or unclocked pins (list in $report)"
  incr failures
}

# Memories lie inside the core, on the grid, fixed and apart
puts "Checking memory placement"
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
if {![llength $memories]} {
  puts "FAIL: no memory found"
  incr failures
}
foreach inst $memories {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL: $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  foreach other $memories {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL: $name overlaps [$other getName]"
      incr failures
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      puts "FAIL: $name covers row [$row getName]"
      incr failures
      break
    }
  }
}

# Every supply pin is on its supply net, and both grids hold together
puts "Checking supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "FAIL: $unconnected supply pins unconnected"
  incr failures
}
# Cells sit on no row before legalization, so the grid is checked with its
# fixed cells only: taps, end caps and memories.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL: $net grid: $message"
    incr failures
  }
}

# Every object query of both modes' constraints matches something. The shift
# constraints are read last, so that no timing check sees their case analysis.
puts "Checking constraint queries"
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename $command ::unchecked_$command
  proc $command {args} [format {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        set patterns $word
      }
    }
    foreach pattern $patterns {
      if {![llength [::unchecked_%1$s {*}$options $pattern]]} {
        error "%1$s $pattern matches nothing"
      }
    }
    set found [::unchecked_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
foreach sdc [list $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  if {[catch {read_sdc $sdc} message]} {
    puts "FAIL: [file tail $sdc]: $message"
    incr failures
  }
}

if {$failures} {
  error "$failures flow checks failed"
}
puts "All flow checks passed"
