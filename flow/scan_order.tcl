# Hoopoe-SFE scan chain order by the clock tree

# Chains are stitched by location before the tree exists, so that consecutive
# flops often hang on different leaves, and every such hop needs hold
# buffers. Here each chain keeps its flops, its first and its last flop, and
# takes its inner flops leaf by leaf: the leaves in a round trip by their
# centres, and the flops of a leaf by nearest neighbour. A synchronizer's two
# stages stay together, first stage first.

# Return the centre of an instance in microns
proc scan_center {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order points {key x y} out along the longer axis in one half and back in
# the other, in bands that alternate direction
proc scan_round_trip {points} {
  if {[llength $points] < 2} {
    return [lmap point $points {lindex $point 0}]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  if {[lindex $ys end] - [lindex $ys 0] >= [lindex $xs end] - [lindex $xs 0]} {
    set along 2
    set across 1
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set length [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
    set width [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
  } else {
    set along 1
    set across 2
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set length [expr {[lindex $xs end] - [lindex $xs 0] + 1}]
    set width [expr {[lindex $ys end] - [lindex $ys 0] + 1}]
  }
  set band [expr {max(1.0, sqrt(3.0 * $length * $width / [llength $points]))}]
  set out {}
  set back {}
  foreach point $points {
    if {[lindex $point $across] < $middle} {
      lappend out $point
    } else {
      lappend back $point
    }
  }
  set order {}
  foreach {half ascending} [list $out 1 $back 0] {
    set bands {}
    foreach point $half {
      dict lappend bands [expr {int(floor([lindex $point $along] / $band))}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$ascending} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set sorted [lsort -real -index $across [dict get $bands $key]]
      if {!$forward} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}[lmap point $sorted {lindex $point 0}]
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Return the net on a flop's inverted output, creating it if it is unused
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[regsub -all {\W} [$inst getName] _]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove the buffers that drove a scan input and now drive nothing
proc scan_remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return
    }
    set next [[signal_pin $inst INPUT] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Read the chains as stitched
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/scan_chains_placed.txt]
set chain_header {}
set chain_members {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[regexp {^chain (\d+) (.*) (\d+)$} $line -> chain header count]} {
    dict set chain_header $chain $header
    dict set chain_members $chain {}
    continue
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    error "Scan flop $line of chain $chain is not in the design"
  }
  dict lappend chain_members $chain $inst
}
close $file

# Keep each synchronizer's stages together
set second_stage_of {}
foreach modinst [$block getModInsts] {
  if {![regexp {^sfe_sync(\$|$)} [[$modinst getMaster] getName]]} continue
  set prefix "[$modinst getHierarchicalName]/"
  set stages {}
  dict for {chain members} $chain_members {
    foreach inst $members {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend stages $chain [lsearch -exact $members $inst] $inst
      }
    }
  }
  if {[llength $stages] != 6 || [lindex $stages 0] ne [lindex $stages 3]
      || [lindex $stages 1] + 1 != [lindex $stages 4]} {
    error "Synchronizer [$modinst getHierarchicalName] does not sit as two consecutive flops of one chain"
  }
  dict set second_stage_of [lindex $stages 2] [lindex $stages 5]
}

# Order and stitch each chain again
set hops_before 0
set hops_after 0
set hop_count 0
set wire_before 0.0
set wire_after 0.0
set removed_buffers [llength [$block getInsts]]
foreach chain [lsort -integer [dict keys $chain_members]] {
  set members [dict get $chain_members $chain]

  # Group the inner units by the net on their clock pin
  set units {}
  set skip {}
  foreach inst $members {
    if {[dict exists $skip $inst]} continue
    if {[dict exists $second_stage_of $inst]} {
      set second [dict get $second_stage_of $inst]
      dict set skip $second 1
      lappend units [list $inst $second]
    } else {
      lappend units [list $inst]
    }
  }
  set first_unit [lindex $units 0]
  set last_unit [lindex $units end]
  set leaves {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }

  # Leaves in a round trip by their centres
  set points {}
  dict for {net leaf_units} $leaves {
    set x 0.0
    set y 0.0
    foreach unit $leaf_units {
      lassign [scan_center [lindex $unit 0]] unit_x unit_y
      set x [expr {$x + $unit_x}]
      set y [expr {$y + $unit_y}]
    }
    lappend points [list $net [expr {$x / [llength $leaf_units]}] [expr {$y / [llength $leaf_units]}]]
  }
  set order [list $first_unit]
  lassign [scan_center [lindex $first_unit end]] here_x here_y
  foreach net [scan_round_trip $points] {

    # Take the leaf's units by nearest neighbour from the last flop
    set left [dict get $leaves $net]
    while {[llength $left]} {
      set best 0
      set best_distance 1e12
      set index 0
      foreach unit $left {
        lassign [scan_center [lindex $unit 0]] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $unit
      lassign [scan_center [lindex $unit end]] here_x here_y
    }
  }
  lappend order $last_unit
  set new_members [concat {*}$order]
  if {[llength $new_members] != [llength $members] || [lsort $new_members] ne [lsort $members]} {
    error "Chain $chain lost or gained flops in the new order"
  }

  # Count hops that cross leaves, and the wiring, before and after
  foreach list [list $members $new_members] which {before after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      set previous [lindex $list [expr {$index - 1}]]
      set inst [lindex $list $index]
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr hops_$which
      }
      lassign [scan_center $previous] x1 y1
      lassign [scan_center $inst] x2 y2
      set wire_$which [expr {[set wire_$which] + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  incr hop_count [expr {[llength $members] - 1}]

  # Stitch every scan input after the first flop from its predecessor
  for {set index 1} {$index < [llength $new_members]} {incr index} {
    set previous [lindex $new_members [expr {$index - 1}]]
    set scan_input [[lindex $new_members $index] findITerm SI]
    set net [scan_output_net $previous]
    set old [$scan_input getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
      $scan_input disconnect
      scan_remove_dangling $old
    }
    $scan_input connect $net
  }
  dict set chain_members $chain $new_members
}
set removed_buffers [expr {$removed_buffers - [llength [$block getInsts]]}]
puts [format "Scan hops across clock nets: %d of %d before, %d after" $hops_before $hop_count $hops_after]
puts [format "Flop to flop scan wiring: %.0f um before, %.0f um after, by Manhattan distance" $wire_before $wire_after]
puts "Scan wire buffers removed: $removed_buffers"

# Write the chain order for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# Scan chains of 4_cts.odb, written by flow/scan_order.tcl: one header line per chain, then its flops from scan input to scan output"
foreach chain [lsort -integer [dict keys $chain_members]] {
  set members [dict get $chain_members $chain]
  puts $file "chain $chain [dict get $chain_header $chain] [llength $members]"
  foreach inst $members {
    puts $file [$inst getName]
  }
}
close $file
puts "Wrote $::env(RESULTS_DIR)/scan_chains.txt"
