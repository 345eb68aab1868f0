# Floorplan and scan check

source $::env(PROJECT_DIR)/flow/load.tcl
puts "Loading $::env(STAGE_DATABASE)"
load_stage $::env(STAGE_DATABASE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

# Count a failure and say what it was
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Targets of the specification
set utilization_target 53.0
set aspect_target 2.0
# The outline of each level, fixed at its RTL freeze (specification,
# Floorplan). FLOORPLAN_LEVEL picks another level's outline, so that the
# check can be seen to fail on it.
set frozen_outlines {sfe {127.98 255.96} sfe3 {135.81 271.62} sfe_1g2 {129.06 258.12}}
# A level whose RTL freeze is still open has no outline yet: it is held to
# the utilization and the aspect ratio only, and the log says so.
set open_outlines {}
set level $::env(SFE_LEVEL)
if {[info exists ::env(FLOORPLAN_LEVEL)] && $::env(FLOORPLAN_LEVEL) ne ""} {
  set level $::env(FLOORPLAN_LEVEL)
}
set memory_order {u_basis_lo u_basis_hi u_code_even u_code_odd u_table u_weight}
set strip_target 15.0
set minimum_halo 1.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}
set maximum_strap_pitch 20.0
set side_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

# Flow settings
puts "Checking flow settings"
if {$::env(CORE_UTILIZATION) != $utilization_target} {
  fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not $utilization_target"
}
if {$::env(CORE_ASPECT_RATIO) != $aspect_target} {
  fail "CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), not $aspect_target"
}
if {$::env(MEMORY_ORDER) ne $memory_order} {
  fail "MEMORY_ORDER is $::env(MEMORY_ORDER)"
}
if {[list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] ne [list [lindex $signal_layers 0] [lindex $signal_layers end]]} {
  fail "signal routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
if {[list $::env(MIN_POWER_LAYER) $::env(MAX_POWER_LAYER)] ne $power_layers} {
  fail "power strap layers are $::env(MIN_POWER_LAYER) and $::env(MAX_POWER_LAYER)"
}
if {$::env(PIN_LAYERS_WEST_EAST) ne [dict get $side_layers west] || $::env(PIN_LAYERS_NORTH_SOUTH) ne [dict get $side_layers north]} {
  fail "pin layers are $::env(PIN_LAYERS_WEST_EAST) and $::env(PIN_LAYERS_NORTH_SOUTH)"
}
if {$::env(POWER_STRAP_PITCH) > $maximum_strap_pitch} {
  fail "POWER_STRAP_PITCH $::env(POWER_STRAP_PITCH) is over $maximum_strap_pitch um"
}
if {$::env(MEMORY_HALO) < $minimum_halo} {
  fail "MEMORY_HALO $::env(MEMORY_HALO) is under $minimum_halo um"
}

# Outline: twice as tall as wide
puts "Checking the outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {abs($height - $aspect_target * $width) > 0.001} {
  fail [format "outline %.3f by %.3f um is not %g times as tall as wide" $width $height $aspect_target]
}
puts [format "  outline %.3f by %.3f um" $width $height]
if {![dict exists $frozen_outlines $level] && $level in $open_outlines} {
  puts "  no outline is fixed for level $level before its RTL freeze: held to the utilization and aspect ratio only"
} elseif {![dict exists $frozen_outlines $level]} {
  fail "no outline is fixed for level $level"
} else {
  set frozen_outline [dict get $frozen_outlines $level]
  if {abs($width - [lindex $frozen_outline 0]) > 0.001 || abs($height - [lindex $frozen_outline 1]) > 0.001} {
    fail [format "outline %.3f by %.3f um is not the one fixed at the RTL freeze of %s, %.2f by %.2f um" \
      $width $height $level {*}$frozen_outline]
  }
}

# Utilization at the floorplan: the synthesized netlist's cells over the core
puts "Checking the utilization of the synthesized netlist"
set netlist [file join $::env(RESULTS_DIR) 1_2_yosys.v]
set file [open $netlist]
set text [read $file]
close $file
set synthesized_area 0.0
set instances 0
set masters {}
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\\?\S+\s+\($} $text] {
  if {![dict exists $masters $master]} {
    dict set masters $master [$db findMaster $master]
  }
  set found [dict get $masters $master]
  if {$found eq "NULL"} continue
  set synthesized_area [expr {$synthesized_area + double([$found getWidth]) * [$found getHeight] / $dbu / $dbu}]
  incr instances
}
set modules [llength [regexp -all -inline -line {^module } $text]]
set instantiated [regexp -all -inline -line {^\s*\\?sfe\w*\S*\s+\\?\S+\s+\($} $text]
if {[llength $instantiated] != $modules - 1} {
  fail "the synthesized netlist is not one module per instance, so its cells cannot be counted by line"
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $synthesized_area / $core_area}]
puts [format "  %d cells and memories of %.1f um2 over a core of %.1f um2: %.2f%%" \
  $instances $synthesized_area $core_area $utilization]
if {abs($utilization - $utilization_target) > 0.5} {
  fail [format "utilization at the floorplan is %.2f%%, not %g%%" $utilization $utilization_target]
}

# Memories: one row in the given order, pins facing a shared channel
puts "Checking the memories"
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories]
set names {}
foreach inst $memories {
  set found ""
  foreach name $memory_order {
    if {$name in [split [$inst getName] /]} {
      set found $name
    }
  }
  lappend names $found
}
if {$names ne $memory_order} {
  fail "memories from west to east are $names"
}
set bottom [[[lindex $memories 0] getBBox] yMin]
foreach inst $memories {
  if {[[$inst getBBox] yMin] != $bottom} {
    fail "[$inst getName] is out of the memory row"
  }
}
set strip [expr {double($bottom - [$die yMin]) / $dbu}]
if {abs($strip - $strip_target) > 1.0} {
  fail [format "the strip under the memories is %.2f um, not about %g um" $strip $strip_target]
}

# Find the edge that carries each memory's signal pins
set pin_sides {}
foreach inst $memories {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && $east} {
    fail "[$inst getName] has pins on both edges"
  }
  lappend pin_sides [expr {$west ? "west" : "east"}]
}

# Pins face each other across a channel wide enough for the hold buffers
set memory_master [[lindex $memories 0] getMaster]
set memory_inputs 0
foreach mterm [$memory_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr memory_inputs
  }
}
set hold_master [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set channel_need [expr {2 * $::env(MEMORY_HALO) + 2 * $memory_inputs * $::env(HOLD_BUFFERS_PER_INPUT) \
  * $hold_area / ($memory_height * $::env(CHANNEL_DENSITY))}]
for {set index 0} {$index < [llength $memories]} {incr index 2} {
  set west_memory [lindex $memories $index]
  set east_memory [lindex $memories [expr {$index + 1}]]
  if {[lindex $pin_sides $index] ne "east" || [lindex $pin_sides [expr {$index + 1}]] ne "west"} {
    fail "[$west_memory getName] and [$east_memory getName] do not face each other"
  }
  set channel [expr {double([[$east_memory getBBox] xMin] - [[$west_memory getBBox] xMax]) / $dbu}]
  puts [format "  channel between %s and %s: %.2f um, %.2f um needed" \
    [$west_memory getName] [$east_memory getName] $channel $channel_need]
  if {$channel < $channel_need} {
    fail [format "channel of %.2f um is narrower than %.2f um" $channel $channel_need]
  }
}

# Keep-outs: no row within the halo of a memory, and once the cells are legal,
# no cell either. Global placement alone may leave cells across a blockage edge.
puts "Checking memory keep-outs"
set halo [expr {round($::env(MEMORY_HALO) * $dbu)}]
set row_bottoms {}
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_bottoms [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "  cells are not legalized yet, so only the rows are checked"
}
set intruders 0
foreach inst $memories {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {!$legal || [[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && $x1 < [$other_box xMax] && [$other_box yMin] < $y2 && $y1 < [$other_box yMax]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie in memory keep-outs"
}

# Pins: side and layer by interface, the clock at the middle of the west edge
puts "Checking pins"
proc expected_side {name} {
  switch -glob $name {
    core_clk {return west}
    west_* {return west}
    east_* {return east}
    north_* {return north}
    ring_* - scan_* - core_rst_n {return south}
  }
  return unknown
}
set positions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$side ne [expected_side $name]} {
    fail "$name is on the $side edge, not [expected_side $name]"
  }
  set layer [[$box getTechLayer] getName]
  if {[dict exists $side_layers $side] && $layer ni [dict get $side_layers $side]} {
    fail "$name is on $layer"
  }
  dict set positions $name [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}
set clock_offset [expr {[dict get $positions core_clk] - $height / 2}]
if {abs($clock_offset) > 0.1} {
  fail [format "core_clk is %.3f um from the middle of the west edge" $clock_offset]
}

# West: codeword lanes below table lanes
set codeword_top 0
set table_bottom $height
dict for {name y} $positions {
  if {[regexp {^west_data\[(\d+)\]$} $name -> bit]} {
    if {$bit < 256} {
      set codeword_top [expr {max($codeword_top, $y)}]
    } else {
      set table_bottom [expr {min($table_bottom, $y)}]
    }
  }
}
if {$codeword_top >= $table_bottom} {
  fail "west codeword lanes reach above the lowest table lane"
}

# East: the hasher's order from south to north
set file [open $::env(EAST_PIN_ORDER)]
set east {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend east "$bus\[$bit\]"
    }
  } else {
    lappend east $line
  }
}
close $file
set previous -1
foreach name $east {
  if {![dict exists $positions $name]} {
    fail "$name of the east pin order is no pin"
    continue
  }
  if {[dict get $positions $name] <= $previous} {
    fail "$name is out of the east pin order"
  }
  set previous [dict get $positions $name]
}
dict for {name y} $positions {
  if {[expected_side $name] eq "east" && $name ni $east} {
    fail "$name is missing from the east pin order"
  }
}

# Scan: no plain flop left, and every scan and test enable driven from scan_en
puts "Checking scan flops"
set scan_port [$block findBTerm scan_en]
set enable_nets {}
proc from_scan_enable {net} {
  global scan_port enable_nets
  if {[dict exists $enable_nets $net]} {
    return [dict get $enable_nets $net]
  }
  set result 0
  if {$net ne "NULL"} {
    if {$scan_port in [$net getBTerms]} {
      set result 1
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set result [from_scan_enable [[[$iterm getInst] findITerm A] getNet]]
        }
      }
    }
  }
  dict set enable_nets $net $result
  return $result
}
set scan_flops 0
set plain_flops 0
set open_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set pin SE
  } elseif {[string match ICG* $master]} {
    set pin SE
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    incr plain_flops
    if {$plain_flops <= 10} {
      puts "  plain flop [$inst getName] ($master)"
    }
    continue
  } else {
    continue
  }
  if {![from_scan_enable [[$inst findITerm $pin] getNet]]} {
    incr open_enables
  }
}
puts "  $scan_flops scan flops"
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
if {!$scan_flops} {
  fail "no scan flop found"
}
if {$open_enables} {
  fail "$open_enables scan or test enables are not driven from scan_en"
}

# Power grid: rails on M1 and M2, straps on M8 and M9, M9 straps at most 20 um apart.
# Wires under 1 um and fill between stacked vias are no straps.
puts "Checking the power grid"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set strap_layers {}
  set top_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL" || max([$box getDX], [$box getDY]) < $dbu} continue
      set layer [[$box getTechLayer] getName]
      dict incr strap_layers $layer
      if {$layer eq [lindex $power_layers end] && [$box getDY] > [$box getDX]} {
        lappend top_straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  dict for {layer count} $strap_layers {
    if {$layer ni [concat M1 M2 M5 $power_layers]} {
      fail "$net_name has $count straps on $layer"
    }
  }
  foreach layer $power_layers {
    if {![dict exists $strap_layers $layer]} {
      fail "$net_name has no strap on $layer"
    }
  }
  set top_straps [lsort -integer -unique $top_straps]
  set edges [concat [$die xMin] $top_straps [$die xMax]]
  set widest 0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set widest [expr {max($widest, [lindex $edges $index] - [lindex $edges [expr {$index - 1}]])}]
  }
  puts [format "  %s: %d M9 straps, widest gap %.2f um" $net_name [llength $top_straps] [expr {double($widest) / $dbu}]]
  if {double($widest) / $dbu > $maximum_strap_pitch} {
    fail "$net_name M9 straps leave a gap of [expr {double($widest) / $dbu}] um"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [lindex $power_layers end]} {
          fail "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# M5 power only over the memories
set m5_outside 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < $dbu} continue
      set over 0
      foreach inst $memories {
        set memory_box [$inst getBBox]
        if {[$box xMin] >= [$memory_box xMin] - $halo && [$box xMax] <= [$memory_box xMax] + $halo} {
          set over 1
        }
      }
      if {!$over} {
        incr m5_outside
      }
    }
  }
}
if {$m5_outside} {
  fail "$m5_outside M5 power straps lie outside the memories"
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "All floorplan checks passed"
