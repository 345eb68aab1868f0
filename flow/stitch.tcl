# Hoopoe-SFE scan chain stitching

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/netlist.tcl
load_stage 3_place.odb

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Chains by clock port: eight on the core clock, one on the ring clock
set chain_ports [dict create core_clk {0 1 2 3 4 5 6 7} ring_clk {8}]

# Follow an input pin back through buffers and inverters to its source. Returns the
# driving pin or port, the number of inversions and the clock gates passed, which
# are crossed only when through_gates is set.
proc trace_source {iterm {through_gates 0}} {
  set inversions 0
  set gates {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list "" $inversions $gates]
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return [list $driver $inversions $gates]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[signal_pin $inst INPUT] getNet]
    } elseif {[is_inverter $inst]} {
      incr inversions
      set net [[signal_pin $inst INPUT] getNet]
    } elseif {$through_gates && [is_clock_gate $inst]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $driver $inversions $gates]
    }
  }
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Return the timing pin of an instance
proc timing_pin {inst name} {
  set pin [sta::find_pin "[$inst getName]/$name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "No pin $name on [$inst getName]"
  }
  return $pin
}

# Collect the scan flops and their clock ports
set start [clock seconds]
set flops {}
set domain_of {}
set gates_of {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $inst]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend unscanned "[$inst getName] ([$master getName])"
    continue
  }
  lassign [trace_source [$inst findITerm CLK] 1] source inversions gates
  if {$source eq "" || ![is_port $source]} {
    error "Clock of [$inst getName] traces to no port"
  }
  if {$inversions % 2} {
    error "Clock of [$inst getName] is inverted"
  }
  set clock [$source getName]
  if {![dict exists $chain_ports $clock]} {
    error "[$inst getName] is clocked by $clock, which has no chain"
  }
  lappend flops $inst
  dict set domain_of $inst $clock
  dict set gates_of $inst $gates
}
puts "Scan flops: [llength $flops], found in [expr {[clock seconds] - $start}] s"
if {[llength $unscanned]} {
  puts "Flops without scan, left out of the chains: [llength $unscanned]"
  foreach entry $unscanned {
    puts "  $entry"
  }
}

# Find the two-flop synchronizers by their module and order their stages.
# The scan flops were created anew at the top level, so they are found by
# the instance's name.
set synchronizers {}
set stage_of {}
foreach modinst [$block getModInsts] {
  if {![regexp {^sfe_sync(\$|$)} [[$modinst getMaster] getName]]} continue
  set prefix "[$modinst getHierarchicalName]/"
  set stages {}
  foreach inst $flops {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 2} {
    error "Synchronizer [$modinst getHierarchicalName] has [llength $stages] scan flops"
  }
  lassign $stages one other
  set source [lindex [trace_source [$other findITerm D]] 0]
  if {$source ne "" && ![is_port $source] && [$source getInst] eq $one} {
    set pair [list $one $other]
  } else {
    set pair [list $other $one]
  }
  set source [lindex [trace_source [[lindex $pair 1] findITerm D]] 0]
  if {$source eq "" || [is_port $source] || [$source getInst] ne [lindex $pair 0]} {
    error "Synchronizer [$modinst getHierarchicalName]: no stage feeds the other"
  }
  lappend synchronizers $pair
  dict set stage_of [lindex $pair 0] first
  dict set stage_of [lindex $pair 1] second
  puts "Synchronizer [$modinst getHierarchicalName]: [[lindex $pair 0] getName] then [[lindex $pair 1] getName]"
}
if {![llength $synchronizers]} {
  error "No instance of sfe_sync found"
}

# Read the resets and their active levels from the design description
package require json
set file [open $::env(PROJECT_DIR)/design.json]
set design [json::json2dict [read $file]]
close $file
set resets [list [dict get $design reset]]
if {[dict exists $design more_resets] && [dict get $design more_resets] ne "null"} {
  lappend resets {*}[dict get $design more_resets]
}

# Hold scan off, then step each reset synchronizer through its two stages
# by constant propagation while its reset port is asserted
set_case_analysis 0 [get_ports scan_en]
set cased {}
foreach reset $resets {
  set port [dict get $reset port]
  set asserted [expr {[dict get $reset active] eq "low" ? 0 : 1}]
  set found 0
  foreach pair $synchronizers {
    set source [lindex [trace_source [[lindex $pair 0] findITerm D]] 0]
    if {$source eq "" || ![is_port $source] || [$source getName] ne $port} continue
    set_case_analysis $asserted [get_ports $port]
    foreach stage $pair {
      set value [sta::pin_sim_logic_value [timing_pin $stage D]]
      if {$value ni {0 1}} {
        error "Reset $port does not reach [$stage getName]/D as a constant"
      }
      set_case_analysis [expr {1 - $value}] [timing_pin $stage QN]
      lappend cased [timing_pin $stage QN]
    }
    set found 1
  }
  if {!$found} {
    error "Reset $port enters through no synchronizer"
  }
}

# Step every flop whose clock runs and whose input is constant, a few cycles
# deep, to find the flops that hold a known value in reset
proc clock_runs {inst} {
  global gates_of
  foreach gate [dict get $gates_of $inst] {
    set enable [sta::pin_sim_logic_value [timing_pin $gate ENA]]
    set test [sta::pin_sim_logic_value [timing_pin $gate SE]]
    if {$enable ne "1" && $test ne "1"} {
      return 0
    }
  }
  return 1
}
set known {}
for {set cycle 0} {$cycle < 4} {incr cycle} {
  set settled {}
  foreach inst $flops {
    if {[dict exists $stage_of $inst] || [dict exists $known $inst]} continue
    set value [sta::pin_sim_logic_value [timing_pin $inst D]]
    if {$value in {0 1} && [clock_runs $inst]} {
      dict set settled $inst $value
    }
  }
  dict for {inst value} $settled {
    set_case_analysis [expr {1 - $value}] [timing_pin $inst QN]
    lappend cased [timing_pin $inst QN]
    dict set known $inst $value
  }
  puts "Reset cycle $cycle: [dict size $settled] more flops known, [dict size $known] in all"
}
foreach pin $cased {
  unset_case_analysis $pin
}
unset_case_analysis [get_ports scan_en]
foreach reset $resets {
  unset_case_analysis [get_ports [dict get $reset port]]
}

# Group flops into units that a chain keeps together. A synchronizer's first
# stage is followed by its own second stage, so that it feeds nothing else.
set units {}
set in_pair {}
foreach pair $synchronizers {
  lappend units $pair
  foreach stage $pair {
    dict set in_pair $stage 1
  }
}
foreach inst $flops {
  if {![dict exists $in_pair $inst]} {
    lappend units [list $inst]
  }
}

# Order units along one axis in bands, alternating direction in each band
proc serpentine {units long short ascending} {
  if {![llength $units]} {
    return {}
  }
  set low_long 1e9
  set high_long -1e9
  set low_short 1e9
  set high_short -1e9
  set points {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set coordinates [dict create x $x y $y]
    set along [dict get $coordinates $long]
    set across [dict get $coordinates $short]
    lappend points [list $unit $along $across]
    set low_long [expr {min($low_long, $along)}]
    set high_long [expr {max($high_long, $along)}]
    set low_short [expr {min($low_short, $across)}]
    set high_short [expr {max($high_short, $across)}]
  }
  # Choose the band that balances travel across the bands against travel within them
  set band [expr {max(0.54, sqrt(3.0 * ($high_long - $low_long + 1) * ($high_short - $low_short + 1) / [llength $units]))}]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(([lindex $point 1] - $low_long) / $band)}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set sorted [lsort -real -index 2 [dict get $bands $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend order [lindex $point 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Order a chain's units out along its longer axis in one half and back in the
# other, so that it starts and ends near the low end, where the scan pins are
proc round_trip {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  if {[lindex $ys end] - [lindex $ys 0] >= [lindex $xs end] - [lindex $xs 0]} {
    set long y
    set short x
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
  } else {
    set long x
    set short y
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
  }
  set out {}
  set back {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    if {[set $short] < $middle} {
      lappend out $unit
    } else {
      lappend back $unit
    }
  }
  return [concat [serpentine $out $long $short 1] [serpentine $back $long $short 0]]
}

proc unit_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Split each clock's units into strips of equal flop count, west to east
set chains {}
dict for {clock indices} $chain_ports {
  set domain {}
  foreach unit $units {
    if {[dict get $domain_of [lindex $unit 0]] eq $clock} {
      lappend domain [list [lindex [center [lindex $unit 0]] 0] $unit]
    }
  }
  set total [unit_size [lmap entry $domain {lindex $entry 1}]]
  if {$total == 0} {
    error "No scan flop on $clock"
  }
  set domain [lsort -real -index 0 $domain]
  set strip 0
  set count 0
  set members {}
  foreach entry $domain {
    set unit [lindex $entry 1]
    set share [expr {double($total) * ($strip + 1) / [llength $indices]}]
    if {$count >= $share && $strip < [llength $indices] - 1} {
      dict set chains [lindex $indices $strip] $members
      incr strip
      set members {}
    }
    lappend members $unit
    incr count [llength $unit]
  }
  dict set chains [lindex $indices $strip] $members
  foreach index $indices {
    if {![dict exists $chains $index]} {
      error "Too few flops on $clock for [llength $indices] chains"
    }
    dict set chains $index [round_trip [dict get $chains $index]]
  }
}

# End each chain on a flop that holds a known value in reset, so that its scan
# output is never unknown, choosing the one nearest the chain's natural end
set taken {}
foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]
  lassign [center [lindex [lindex $order end] end]] end_x end_y
  set clock [dict get $domain_of [lindex [lindex $order 0] 0]]
  set best ""
  set best_distance 1e9
  set best_local 0
  dict for {inst value} $known {
    if {[dict exists $taken $inst] || [dict get $domain_of $inst] ne $clock} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    set local [expr {[lsearch -exact $order [list $inst]] >= 0}]
    if {($local && !$best_local) || ($local == $best_local && $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
      set best_local $local
    }
  }
  if {$best eq ""} {
    puts "Warning: chain $index has no flop with a known reset value to end on"
    continue
  }
  dict set taken $best 1
  dict for {other members} $chains {
    set position [lsearch -exact $members [list $best]]
    if {$position >= 0} {
      dict set chains $other [lreplace $members $position $position]
    }
  }
  dict set chains $index [concat [dict get $chains $index] [list [list $best]]]
  puts [format "Chain %d ends on %s, %.1f um from its natural end" $index [$best getName] $best_distance]
}

# Return the net on the core side of an input port, buffering the port if needed
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_input buffer_output
set buffer_master [[ord::get_db] findMaster $buffer_cell]
proc port_location {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}
proc place_near {inst location} {
  global block
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc input_net {name} {
  global block buffer_master buffer_input buffer_output
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[signal_pin [[lindex $loads 0] getInst] OUTPUT] getNet]
  }
  if {[llength $loads]} {
    error "Port $name already drives [llength $loads] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_input_buffer_[regsub -all {\W} $name _]"]
  place_near $buffer [port_location $bterm]
  set inner [odb::dbNet_create $block "[regsub -all {\W} $name _]_buffered"]
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $inner
  return $inner
}

# Remove buffers and ties that drive nothing any more
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    if {[is_buffer $inst]} {
      set next [[signal_pin $inst INPUT] getNet]
    } elseif {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Drive an output port from a net, through the port's own buffer if it has one
proc drive_output {name net} {
  global block buffer_master buffer_input buffer_output
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "" && ![is_port $driver] && [is_buffer [$driver getInst]]} {
    set input [signal_pin [$driver getInst] INPUT]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_dangling $old
    return
  }
  if {$driver ne "" && ![is_port $driver]} {
    set inst [$driver getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "Port $name is driven by [$inst getName], not by a tie or a buffer"
    }
    set others {}
    foreach iterm [$port_net getITerms] {
      if {$iterm ne $driver} {
        lappend others $iterm
      }
    }
    $driver disconnect
    if {[llength $others]} {
      set tie_net [odb::dbNet_create $block "[regsub -all {\W} $name _]_tie"]
      $driver connect $tie_net
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $tie_net
      }
    } else {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_output_buffer_[regsub -all {\W} $name _]"]
  place_near $buffer [port_location $bterm]
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $port_net
}

# Return the net on a flop's output, creating it if the output is unused
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[regsub -all {\W} [$inst getName] _]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan input through every flop's scan input
set wire 0.0
foreach index [lsort -integer [dict keys $chains]] {
  set members {}
  foreach unit [dict get $chains $index] {
    lappend members {*}$unit
  }
  dict set chains $index $members
  set net [input_net "scan_in\[$index\]"]
  set previous ""
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    if {$previous ne ""} {
      lassign [center $previous] x1 y1
      lassign [center $inst] x2 y2
      set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set net [output_net $inst]
    set previous $inst
  }
  drive_output "scan_out\[$index\]" $net
  puts [format "Chain %d: %d flops on %s, %s to %s" $index [llength $members] \
    [dict get $domain_of [lindex $members 0]] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts [format "Flop to flop scan wiring: %.0f um by Manhattan distance" $wire]

# Check that every scan flop and clock gate takes its scan enable from scan_en
set scan_enable [$block findBTerm scan_en]
set wrong 0
set enables 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDFH* $name] && ![is_clock_gate $inst]} continue
  incr enables
  lassign [trace_source [$inst findITerm SE]] source inversions
  if {$source ne $scan_enable || $inversions % 2} {
    puts "Scan enable of [$inst getName] does not come from scan_en"
    incr wrong
  }
}
if {$wrong} {
  error "$wrong of $enables scan enables are not driven by scan_en"
}
puts "Scan enables driven by scan_en: $enables"

# Supply the new buffers, buffer the long scan wires and legalize
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the chain order for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains_placed.txt w]
puts $file "# Scan chains of 3_stitch.odb, written by flow/stitch.tcl: one header line per chain, then its flops from scan input to scan output"
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  puts $file "chain $index [dict get $domain_of [lindex $members 0]] scan_in\[$index\] scan_out\[$index\] [llength $members]"
  foreach inst $members {
    puts $file [$inst getName]
  }
}
close $file
puts "Wrote $::env(RESULTS_DIR)/scan_chains_placed.txt"

save_stage 3_stitch.odb
