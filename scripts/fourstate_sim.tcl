#!/usr/bin/env tclsh
# Four-state reset simulation

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/sfe"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]

# Read the options
set netlist $build/6_final.v
set chains_file $build/scan_chains.txt
set work build/backend/fourstate
set broken ""
foreach {option value} $argv {
  switch -- $option {
    -netlist {set netlist $value}
    -chains {set chains_file $value}
    -work {set work $value}
    -break {set broken $value}
    default {
      puts "Usage: fourstate_sim.tcl ?-netlist FILE? ?-chains FILE? ?-work DIR? ?-break COPY?"
      exit 2
    }
  }
}

proc fail {message} {
  puts "FOURSTATE FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set text [read_file $netlist]

# Write a copy of the netlist in which the flop that drives scan_out[0] takes
# an unknown input, the last flop of chain 0 in the chain file
if {$broken ne ""} {
  set last ""
  set in_chain 0
  foreach line [split [read_file $chains_file] \n] {
    if {[regexp {^chain (\d+) } $line -> index]} {
      set in_chain [expr {$index == 0}]
    } elseif {$in_chain && $line ne "" && [string index $line 0] ne "#"} {
      set last $line
    }
  }
  if {$last eq ""} {
    fail "$chains_file has no chain 0"
  }
  set plain [regsub -all {\\(.)} $last {\1}]
  set instance [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $plain] ? $plain : "\\$plain "}]
  set start [string first " $instance (" $text]
  if {$start < 0} {
    fail "instance $instance is not in the netlist"
  }
  set pin [string first ".D(" $text $start]
  set close [string first ")" $text $pin]
  if {$pin < 0 || $pin > [string first ";" $text $start]} {
    fail "instance $instance has no pin D"
  }
  set text [string replace $text [expr {$pin + 3}] [expr {$close - 1}] "1'bx"]
  file mkdir [file dirname $broken]
  set file [open $broken w]
  puts -nonewline $file $text
  close $file
  puts "Wrote $broken with $instance taking an unknown D"
  exit 0
}

# Map every threshold voltage to the kit's RVT models, which are the only
# Verilog views it ships; the cells' functions do not depend on it
file mkdir $work
set file [open $work/netlist.v w]
puts -nonewline $file [regsub -all {_ASAP7_75t_(SL|L)\y} $text {_ASAP7_75t_R}]
close $file

# The memory model's specify block is beyond Icarus, so a copy without it is used
set models [glob $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]
set memory [read_file $flow_home/platforms/asap7/verilog/fakeram_256x128.v]
set file [open $work/fakeram_256x128.v w]
puts $file [regsub {specify.*endspecify} $memory {}]
close $file
lappend models $work/fakeram_256x128.v

# Compile the testbench with the netlist and the kit's cell models
puts "Compiling $netlist with Icarus"
if {[catch {exec -ignorestderr iverilog -g2012 -o $work/simulation -s fourstate_sim_tb \
    $root/scripts/fourstate_sim.sv $work/netlist.v {*}$models 2> $work/compile.log} message]} {
  puts [read_file $work/compile.log]
  fail "compilation: $message"
}

# Reset, run and read the verdict
puts "Resetting and running"
cd $work
set status [catch {exec vvp -n simulation << "" 2>@1} output]
cd $root
set memory_warnings 0
foreach line [split $output \n] {
  if {[string match "warning: ce_in=*" $line]} {
    incr memory_warnings
  } else {
    puts $line
  }
}
puts "Memory model warnings about unknown addresses: $memory_warnings"
if {$status || ![regexp -line {^FOURSTATE PASS} $output] || [regexp {FOURSTATE FAIL} $output]} {
  fail "see the lines above"
}
