#!/usr/bin/env tclsh
# Four-state reset simulation

set verdict "FOURSTATE"
source [file join [file dirname [info script]] sim_common.tcl]
read_options fourstate_sim.tcl fourstate

set text [read_file $netlist]

# Write a copy of the netlist in which the flop that drives scan_out[0] takes
# an unknown input, the last flop of chain 0 in the chain file
if {$broken ne ""} {
  set chains [read_chains $chains_file]
  if {![dict exists $chains 0]} {
    fail "$chains_file has no chain 0"
  }
  set instance [verilog_name [lindex [dict get [dict get $chains 0] flops] end]]
  lassign [connection_range $text $instance D] start end
  write_file $broken [string replace $text $start $end "1'bx"]
  puts "Wrote $broken with $instance taking an unknown D"
  exit 0
}

# Write the netlist for the kit's RVT models
file mkdir $work
write_rvt_netlist $text
compile fourstate_sim.sv fourstate_sim_tb [cell_models]

# Reset in each release order that the specification allows, run and read
# the verdict; each run must pass
foreach order {core_first ring_first} {
  puts "Resetting and running, order $order"
  simulate "Memory model warnings about unknown addresses" +order=$order
}
