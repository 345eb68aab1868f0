# Netlist procedures of the clock tree, stitching and repair stages

# Return the output pin or port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Tell a port from an instance pin by its handle
proc is_port {object} {
  return [string match *dbBTerm $object]
}

# Return the signal pin of an instance in one direction
proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Return the clock pins of the registers that a functional data port (of
# those that match a pattern) reaches through logic alone, forward from
# inputs and back from outputs. The logic passed on the way goes to a dict
# by instance name in logic_var, if one is given.
# Memories, clock gates and scan pins are left out, as they hold no port
# budget of the functional mode.
proc port_register_clocks {clock_ports {port_pattern *} {logic_var ""}} {
  if {$logic_var ne ""} {
    upvar $logic_var logic
  }
  set logic {}
  set block [ord::get_db_block]
  set frontier {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [string match scan_* [$bterm getName]]} continue
    if {![string match $port_pattern [$bterm getName]]} continue
    lappend frontier [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  set seen {}
  set clocks {}
  for {set index 0} {$index < [llength $frontier]} {incr index} {
    lassign [lindex $frontier $index] net direction
    if {[dict exists $seen $direction,[$net getName]]} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_clock_gate $inst] || [[$iterm getMTerm] getName] in {SE SI}} continue
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        dict set clocks [$inst getName] $clock
        continue
      }
      dict set logic [$inst getName] $inst
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net isSpecial]} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend frontier [list $other_net $direction]
        }
      }
    }
  }
  return [dict values $clocks]
}

# Report the spread of clock arrivals at the port registers of a clock,
# latest over the loaded corners, in the library's time unit (ps)
proc report_port_spread {title clock_name limit} {
  sta::find_timing_cmd 1
  set arrivals {}
  foreach iterm [port_register_clocks {core_clk ring_clk}] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne $clock_name} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    lappend arrivals [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "No port register of $clock_name found"
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set over 0
  foreach entry $arrivals {
    if {abs([lindex $entry 0] - $mean) > $limit} {
      incr over
    }
  }
  puts [format "%s: %d port registers of %s, mean arrival %.1f, earliest %.1f (%s), latest %.1f (%s), %d beyond %.1f of the mean" \
    $title [llength $arrivals] $clock_name $mean $earliest $earliest_pin $latest $latest_pin $over $limit]
  return [list $mean $earliest $latest]
}
