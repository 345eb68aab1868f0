# Netlist simulation helpers

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set level [expr {[info exists env(LEVEL)] ? $env(LEVEL) : "sfe"}]
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/$level"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]

# Read the options; scratch files go to a folder of the build
proc read_options {script folder} {
  global argv build netlist chains_file work broken
  set netlist $build/6_final.v
  set chains_file $build/scan_chains.txt
  set work $build/backend/$folder
  set broken ""
  foreach {option value} $argv {
    switch -- $option {
      -netlist {set netlist $value}
      -chains {set chains_file $value}
      -work {set work $value}
      -break {set broken $value}
      default {
        puts "Usage: $script ?-netlist FILE? ?-chains FILE? ?-work DIR? ?-break COPY?"
        exit 2
      }
    }
  }
}

proc fail {message} {
  global verdict
  puts "$verdict FAIL: $message"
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

proc write_file {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Read the chains: a header line each, then the flops from scan input to scan output
proc read_chains {path} {
  set chains {}
  set current ""
  foreach line [split [read_file $path] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^chain (\d+) (\S+) \S+ \S+ (\d+)$} $line -> index clock length]} {
      set current $index
      dict set chains $index [dict create clock $clock length $length flops {}]
    } elseif {$current ne ""} {
      dict with chains $current {
        lappend flops $line
      }
    } else {
      fail "$path starts without a chain header"
    }
  }
  dict for {index chain} $chains {
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      fail "chain $index lists [llength [dict get $chain flops]] flops for a length of [dict get $chain length]"
    }
  }
  return $chains
}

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

# Write the netlist with every threshold voltage mapped to the kit's RVT
# models, which are the only Verilog views it ships; the cells' functions do
# not depend on it
proc write_rvt_netlist {text} {
  global work
  set text [regsub -all {_ASAP7_75t_(SL|L)\y} $text {_ASAP7_75t_R}]
  write_file $work/netlist.v $text
  return $text
}

# List the kit's cell models and a copy of the memory model without its
# specify block, which is beyond Icarus
proc cell_models {} {
  global flow_home work
  set models [glob $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]
  set memory [read_file $flow_home/platforms/asap7/verilog/fakeram_256x128.v]
  write_file $work/fakeram_256x128.v [regsub {specify.*endspecify} $memory {}]\n
  lappend models $work/fakeram_256x128.v
  return $models
}

# Compile the testbench with the netlist and the cell models
proc compile {testbench top models} {
  global root work netlist
  puts "Compiling $netlist with Icarus"
  if {[catch {exec -ignorestderr iverilog -g2012 -I $root/scripts -o $work/simulation -s $top \
      $root/scripts/$testbench $work/netlist.v {*}$models 2> $work/compile.log} message]} {
    puts [read_file $work/compile.log]
    fail "compilation: $message"
  }
}

# Run the simulation and read its verdict. The memory model warns about
# unknown addresses, which are only counted.
proc simulate {warnings {plusargs {}}} {
  global root work verdict
  cd $work
  set status [catch {exec vvp -n simulation {*}$plusargs << "" 2>@1} output]
  cd $root
  set memory_warnings 0
  foreach line [split $output \n] {
    if {[string match "warning: ce_in=*" $line]} {
      incr memory_warnings
    } else {
      puts $line
    }
  }
  puts "$warnings: $memory_warnings"
  if {$status || ![regexp -line "^$verdict PASS" $output] || [regexp "$verdict FAIL" $output]} {
    fail "see the lines above"
  }
}
