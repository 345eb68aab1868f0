# Hoopoe-SFE: wire tips kept off the supply pads' tips on adjacent tracks
#
# The grid's rail stacks put a 160 x 24 nm pad on M4 at each strap, on the
# rail, off M4's track grid, 42 nm across from the wires of the next track.
# The kit's design rule manual (section 3.14, M4.S.3) asks 40 nm along the
# layer between the tips of two polygons on adjacent tracks that share no
# run; the router does not hold it against the pads, and in run R36's route
# stage 18 wire tips on M4 stood 1 to 35 nm from a pad's tip.
#
# This stage measures the routed database as scripts/metal_gaps.py does
# (S.1 to S.3 on M4 to M7, through scripts/def_to_gds.py and
# scripts/tip_faults.py). For each gap between a signal wire's tip and a
# supply shape's, it puts a routing obstruction over that supply shape,
# larger by 40 nm less the layer's spacing along the layer and by 48 nm
# less the layer's spacing (plus 1 nm) across it, destroys the signal
# net's wires, and routes in detail again, keeping every other wire. It
# repeats, at most three rounds, while such gaps remain, and stops the
# stage if they do after the last. Gaps between two signal wires are
# printed and left to the metal gap check.

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/extracted.tcl
source $::env(PROJECT_DIR)/flow/pdn_cuts.tcl
load_stage 5_hold.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ::supply_nets {VDD VSS}

# Supply shapes on M4 to M7 as {layer xmin ymin xmax ymax}, in database units
set ::supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set boxes [pdn_via_boxes $sbox]
      } else {
        set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach box $boxes {
        if {[lindex $box 0] in {M4 M5 M6 M7}} {
          lappend ::supply_boxes $box
        }
      }
    }
  }
}
puts "Supply shapes on M4 to M7: [llength $::supply_boxes]"

# Nets by their names without escapes, as the DEF reader gives them
set ::nets_by_name [dict create]
foreach net [$block getNets] {
  dict set ::nets_by_name [string map {\\ {}} [$net getName]] $net
}

# Gaps under their rule on M4 to M7 of the database as it stands, as lists
# {rule gap x0 y0 x1 y1 nets x0 y0 x1 y1 nets}
proc measure_tips {round} {
  set def $::env(OBJECTS_DIR)/5_tips_$round.def
  set gds $::env(OBJECTS_DIR)/5_tips_$round.gds
  set list $::env(OBJECTS_DIR)/5_tips_$round.txt
  write_def $def
  puts [exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/def_to_gds.py $def $gds 2>@1]
  puts [exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/tip_faults.py $gds $list 2>@1]
  set file [open $list]
  set faults {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 12} {
      close $file
      error "Unreadable line in $list: $line"
    }
    lappend faults $line
  }
  close $file
  file delete $def $gds
  return $faults
}

# The supply shapes on a layer whose boundary holds an edge given in um
proc supply_boxes_at {layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach v {x0 y0 x1 y1} {
    set $v [expr {round([set $v] * $dbu)}]
  }
  set found {}
  foreach box $::supply_boxes {
    lassign $box name bx0 by0 bx1 by1
    if {$name ne $layer} continue
    if {$x0 == $x1 && ($x0 == $bx0 || $x0 == $bx1) && $y0 >= $by0 && $y1 <= $by1} {
      lappend found $box
    } elseif {$y0 == $y1 && ($y0 == $by0 || $y0 == $by1) && $x0 >= $bx0 && $x1 <= $bx1} {
      lappend found $box
    }
  }
  return $found
}

# Whether the nets on one side of a gap are the supply's only ('-' when
# no net's wire touches the edge)
proc supply_side {nets} {
  if {$nets eq "-"} {
    return 1
  }
  foreach name [split $nets ,] {
    if {$name ni $::supply_nets} {
      return 0
    }
  }
  return 1
}

# The route stage's layers
set_routing_layers -signal M2-M7 -clock M4-M7

set obstructed {}
for {set round 1} {1} {incr round} {
  set faults [measure_tips $round]
  set pad_faults {}
  set other_faults {}
  foreach fault $faults {
    lassign $fault rule gap ax0 ay0 ax1 ay1 anets bx0 by0 bx1 by1 bnets
    if {[supply_side $anets] != [supply_side $bnets]} {
      lappend pad_faults $fault
    } else {
      lappend other_faults $fault
    }
  }
  puts "Round $round: [llength $pad_faults] gaps between a signal wire and a supply shape, [llength $other_faults] others"
  foreach fault $other_faults {
    puts "  left: $fault"
  }
  if {![llength $pad_faults]} {
    break
  }
  if {$round > 3} {
    error "[llength $pad_faults] gaps between signal wires and supply shapes remain after three rounds"
  }
  set destroyed {}
  set made 0
  foreach fault $pad_faults {
    puts "  mend: $fault"
    lassign $fault rule gap ax0 ay0 ax1 ay1 anets bx0 by0 bx1 by1 bnets
    set layer_name [lindex [split $rule .] 0]
    if {[supply_side $anets]} {
      set pad [list $ax0 $ay0 $ax1 $ay1]
      set nets [split $bnets ,]
    } else {
      set pad [list $bx0 $by0 $bx1 $by1]
      set nets [split $anets ,]
    }
    set boxes [supply_boxes_at $layer_name {*}$pad]
    if {![llength $boxes]} {
      error "No supply shape on $layer_name holds the edge $pad"
    }
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set along [expr {round(40 * $dbu / 1000.0) - $spacing}]
    set across [expr {round(48 * $dbu / 1000.0) - $spacing + round($dbu / 1000.0)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set gx $along
      set gy $across
    } else {
      set gx $across
      set gy $along
    }
    foreach box $boxes {
      if {$box in $obstructed} continue
      lassign $box name x0 y0 x1 y1
      odb::dbObstruction_create $block $layer [expr {$x0 - $gx}] [expr {$y0 - $gy}] [expr {$x1 + $gx}] [expr {$y1 + $gy}]
      lappend obstructed $box
      incr made
    }
    foreach name $nets {
      if {$name in $::supply_nets || $name in $destroyed} continue
      # the DEF reader gives names without the database's escapes
      if {![dict exists $::nets_by_name $name]} {
        error "No net $name in the database"
      }
      set net [dict get $::nets_by_name $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {![llength [$net getGuides]]} {
        error "Net $name has no guides to route from"
      }
      lappend destroyed $name
    }
  }
  puts "Round $round: $made obstructions, wires of [llength $destroyed] nets destroyed"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_tips_drc.rpt -output_maze $::env(RESULTS_DIR)/tips_maze.log \
    -drc_report_iter_step 5 -verbose 1
  set violations [count_route_violations $::env(REPORTS_DIR)/5_tips_drc.rpt]
  puts "Detailed routing violations after round $round: $violations"
  if {$violations} {
    error "$violations routing violations after round $round"
  }
}
puts "Supply shapes obstructed: [llength $obstructed]"
check_antennas -report_file $::env(REPORTS_DIR)/antennas_tips.log
report_design_area
save_stage 5_tips.odb
