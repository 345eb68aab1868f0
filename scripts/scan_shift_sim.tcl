#!/usr/bin/env tclsh
# Scan shift simulation

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/sfe"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]

# Read the options
set netlist $build/6_final.v
set chains_file $build/scan_chains.txt
set work build/backend/scan_shift
set broken ""
foreach {option value} $argv {
  switch -- $option {
    -netlist {set netlist $value}
    -chains {set chains_file $value}
    -work {set work $value}
    -break {set broken $value}
    default {
      puts "Usage: scan_shift_sim.tcl ?-netlist FILE? ?-chains FILE? ?-work DIR? ?-break COPY?"
      exit 2
    }
  }
}

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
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

# Read the chains: a header line each, then the flops from scan input to scan output
set chains {}
set current ""
foreach line [split [read_file $chains_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^chain (\d+) (\S+) \S+ \S+ (\d+)$} $line -> index clock length]} {
    set current $index
    dict set chains $index [dict create clock $clock length $length flops {}]
  } elseif {$current ne ""} {
    dict with chains $current {
      lappend flops $line
    }
  } else {
    fail "$chains_file starts without a chain header"
  }
}
set total 0
dict for {index chain} $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    fail "chain $index lists [llength [dict get $chain flops]] flops for a length of [dict get $chain length]"
  }
  incr total [dict get $chain length]
}
if {[dict size $chains] != 9} {
  fail "$chains_file holds [dict size $chains] chains, the testbench drives 9"
}
puts "Read [dict size $chains] chains with $total flops from $chains_file"

# Give a flop's name as the netlist writes it
proc verilog_name {name} {
  set plain [regsub -all {\\(.)} $name {\1}]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $plain]} {
    return $plain
  }
  return "\\$plain "
}

# Return the range of a pin's connection inside an instance of the netlist
proc connection_range {text instance pin} {
  set start [string first " $instance (" $text]
  if {$start < 0} {
    fail "instance $instance is not in the netlist"
  }
  set end [string first ";" $text $start]
  set pin_start [string first ".$pin\(" $text $start]
  if {$pin_start < 0 || $pin_start > $end} {
    fail "instance $instance has no pin $pin"
  }
  set open [expr {$pin_start + [string length $pin] + 2}]
  set depth 1
  for {set position $open} {$depth > 0} {incr position} {
    switch -- [string index $text $position] {
      ( {incr depth}
      ) {incr depth -1}
    }
  }
  return [list $open [expr {$position - 2}]]
}

set text [read_file $netlist]

# Write a copy of the netlist with the scan inputs of two flops of chain 0
# swapped, which cuts one flop out of the chain
if {$broken ne ""} {
  set flops [dict get [dict get $chains 0] flops]
  set first [verilog_name [lindex $flops 1]]
  set second [verilog_name [lindex $flops 2]]
  lassign [connection_range $text $first SI] first_start first_end
  lassign [connection_range $text $second SI] second_start second_end
  set first_net [string range $text $first_start $first_end]
  set second_net [string range $text $second_start $second_end]
  if {$first_start < $second_start} {
    set text [string replace $text $second_start $second_end $first_net]
    set text [string replace $text $first_start $first_end $second_net]
  } else {
    set text [string replace $text $first_start $first_end $second_net]
    set text [string replace $text $second_start $second_end $first_net]
  }
  file mkdir [file dirname $broken]
  set file [open $broken w]
  puts -nonewline $file $text
  close $file
  puts "Wrote $broken with the scan inputs of $first and $second swapped"
  exit 0
}

# Map every threshold voltage to the kit's RVT models, which are the only
# Verilog views it ships; the cells' functions do not depend on it
file mkdir $work
set text [regsub -all {_ASAP7_75t_(SL|L)\y} $text {_ASAP7_75t_R}]
set file [open $work/netlist.v w]
puts -nonewline $file $text
close $file

# Check that every scan flop of the netlist is on a chain
set scan_flops [regexp -all {\mSDFHx\d_ASAP7_75t_R\s} $text]
puts "Scan flops in $netlist: $scan_flops"
if {$scan_flops != $total} {
  fail "$scan_flops scan flops in the netlist, $total on the chains"
}

# Write each chain's clock and length for the testbench
set file [open $work/chains.mem w]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set ring [expr {[dict get $chain clock] eq "ring_clk"}]
  puts $file [format %08x [expr {($ring << 24) | [dict get $chain length]}]]
}
close $file

# Compile the testbench with the netlist and the kit's cell models
# The memory model's specify block is beyond Icarus, so a copy without it is used
set models [glob $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]

# The kit's flop models switch their outputs with no delay, so a flop whose
# clock passes more tree buffers would take its neighbour's new value in the
# same time step. A copy of the sequential models gives each flop output 10 ps.
set sequential [lsearch -all -inline $models *_SEQ_*]
if {[llength $sequential] != 1} {
  fail "expected one sequential model file, found [llength $sequential]"
}
set delayed [regsub -all {\ybuf \((QN?), } [read_file [lindex $sequential 0]] {buf #0.01 (\1, }]
set file [open $work/sequential.v w]
puts $file $delayed
close $file
set models [lreplace $models [lsearch $models [lindex $sequential 0]] [lsearch $models [lindex $sequential 0]] $work/sequential.v]
puts "Flop outputs delayed in the copy of the sequential models: [regexp -all {buf #0.01 } $delayed]"
set memory [read_file $flow_home/platforms/asap7/verilog/fakeram_256x128.v]
set file [open $work/fakeram_256x128.v w]
puts $file [regsub {specify.*endspecify} $memory {}]
close $file
lappend models $work/fakeram_256x128.v
puts "Compiling with Icarus"
if {[catch {exec -ignorestderr iverilog -g2012 -o $work/simulation -s scan_shift_sim_tb \
    $root/scripts/scan_shift_sim.sv $work/netlist.v {*}$models 2> $work/compile.log} message]} {
  puts [read_file $work/compile.log]
  fail "compilation: $message"
}

# Shift and read the verdict
puts "Shifting"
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
puts "Memory model warnings about unknown addresses, which shifting leaves in place: $memory_warnings"
if {$status || ![regexp -line {^SCAN SHIFT PASS} $output] || [regexp {SCAN SHIFT FAIL} $output]} {
  fail "see the lines above"
}
