#!/usr/bin/env tclsh
# Scan shift simulation

set verdict "SCAN SHIFT"
source [file join [file dirname [info script]] sim_common.tcl]
read_options scan_shift_sim.tcl scan_shift

# Read the chains
set chains [read_chains $chains_file]
set total 0
dict for {index chain} $chains {
  incr total [dict get $chain length]
}
if {[dict size $chains] != 9} {
  fail "$chains_file holds [dict size $chains] chains, the testbench drives 9"
}
puts "Read [dict size $chains] chains with $total flops from $chains_file"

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
  write_file $broken $text
  puts "Wrote $broken with the scan inputs of $first and $second swapped"
  exit 0
}

# Write the netlist for the kit's RVT models
file mkdir $work
set text [write_rvt_netlist $text]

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

# The kit's flop models switch their outputs with no delay, so a flop whose
# clock passes more tree buffers would take its neighbour's new value in the
# same time step. A copy of the sequential models gives each flop output 10 ps.
set models [cell_models]
set sequential [lsearch -all -inline $models *_SEQ_*]
if {[llength $sequential] != 1} {
  fail "expected one sequential model file, found [llength $sequential]"
}
set delayed [regsub -all {\ybuf \((QN?), } [read_file [lindex $sequential 0]] {buf #0.01 (\1, }]
write_file $work/sequential.v $delayed\n
set position [lsearch $models [lindex $sequential 0]]
set models [lreplace $models $position $position $work/sequential.v]
puts "Flop outputs delayed in the copy of the sequential models: [regexp -all {buf #0.01 } $delayed]"
compile scan_shift_sim.sv scan_shift_sim_tb $models

# Shift and read the verdict
puts "Shifting"
simulate "Memory model warnings about unknown addresses, which shifting leaves in place"
