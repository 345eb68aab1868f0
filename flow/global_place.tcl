# Hoopoe-SFE global placement

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 2_4_grid.odb

source $::env(PROJECT_DIR)/flow/netlist.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Buffer every port that switches
buffer_ports
global_connect

# Find the data area above the memory row and the strip below it
set core [$block getCoreArea]
set memory_bottom [$core yMax]
set memory_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory_bottom [expr {min($memory_bottom, [[$inst getBBox] yMin])}]
    set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
  }
}
set halo [expr {round($::env(MEMORY_HALO) * $dbu)}]
set data_area [list [$core xMin] [expr {$memory_top + $halo}] [$core xMax] [$core yMax]]
set strip_area [list [$core xMin] [$core yMin] [$core xMax] [expr {$memory_bottom - $halo}]]

# Seed boxes of the units in the data area, as fractions of its width and height.
# Ingress lines the west edge, write-back and leaves the east edge, the challenge
# and the polynomial enter and leave north, and the twiddle generator sits by the
# basis memories in the south-west.
set unit_boxes {
  u_ingress     {0.00 0.00 0.20 1.00}
  u_twiddle     {0.00 0.00 0.45 0.25}
  u_fold        {0.20 0.00 0.80 0.67}
  u_leaf_packer {0.80 0.00 1.00 0.65}
  u_writeback   {0.80 0.55 1.00 1.00}
  u_round_poly  {0.30 0.75 1.00 1.00}
  u_round_ctrl  {0.00 0.75 0.35 1.00}
}

# Units that go to the strip below the memories
set strip_units {u_ring_node u_sync_core_reset u_sync_ring_reset}

# Multipliers stack from M0 lowest, beside the twiddle generator and the codeword
# memories, to the last one next to the north edge and the accumulators
set multipliers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_mul_pool/[^/]*?\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set multipliers $index 1
  }
}
set multiplier_count [dict size $multipliers]
puts "Multipliers found: $multiplier_count"
if {$multiplier_count == 0} {
  error "No multiplier found under u_mul_pool"
}

# Return a random point near the centre of a box given as fractions of an area.
# Each unit starts as a cluster there and spreads from it.
proc seed_point {area box} {
  lassign $area x1 y1 x2 y2
  lassign $box fx1 fy1 fx2 fy2
  set fx [expr {($fx1 + $fx2) / 2 + (rand() - 0.5) * 0.2 * ($fx2 - $fx1)}]
  set fy [expr {($fy1 + $fy2) / 2 + (rand() - 0.5) * 0.2 * ($fy2 - $fy1)}]
  return [list [expr {round($x1 + $fx * ($x2 - $x1))}] [expr {round($y1 + $fy * ($y2 - $y1))}]]
}

# Seed every movable cell by its unit and others in the middle of the data
# area. Port buffers stay at their pins during global placement.
expr {srand(1)}
set seeded {}
set port_buffers {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {[regexp {^u_mul_pool/[^/]*?\\?\[(\d+)\\?\]} $name -> index]} {
    set low [expr {double($index) / $multiplier_count}]
    set high [expr {double($index + 1) / $multiplier_count}]
    set point [seed_point $data_area [list 0.20 $low 0.80 $high]]
    set unit "multiplier $index"
  } elseif {[dict exists $unit_boxes $unit]} {
    set point [seed_point $data_area [dict get $unit_boxes $unit]]
  } elseif {$unit in $strip_units} {
    set point [seed_point $strip_area {0.0 0.0 1.0 1.0}]
  } else {
    set point [seed_point $data_area {0.45 0.45 0.55 0.55}]
    set unit other
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        lassign [lrange [$bterm getFirstPinLocation] 1 2] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        set point [list $x $y]
        set unit port
      }
    }
  }
  $inst setLocation {*}$point
  if {$unit eq "port"} {
    $inst setPlacementStatus FIRM
    lappend port_buffers $inst
  } else {
    $inst setPlacementStatus PLACED
  }
  dict incr seeded $unit
}
dict for {unit count} $seeded {
  puts [format "Seeded %-16s %6d cells" $unit $count]
}

# Spread from the seeds, timing and routability driven. Buffers that the timing
# driven passes insert are not kept, because design repair follows placement.
global_placement -skip_initial_place -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY)

# Move the north ports' registers, and the logic between them and the
# pins, into a band along the north edge NORTH_PORT_BAND um deep (0 for
# none), each cell at its own x, so that a north path inside the block is
# only the pin wire and a gate or two. A placement region in the band made
# the placer's buffering fail (RSZ-2008), so the cells are moved after it
# and legalized with the rest. Port buffers stay at their pins.
set band [expr {round($::env(NORTH_PORT_BAND) * $dbu)}]
if {$band > 0} {
  set cells {}
  foreach clock [port_register_clocks {core_clk ring_clk} north_* port_logic] {
    lappend cells [$clock getInst]
  }
  dict for {name inst} $port_logic {
    if {$inst ni $port_buffers} {
      lappend cells $inst
    }
  }
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {$y < [$core yMax] - $band} {
      $inst setLocation $x [expr {round([$core yMax] - [[$inst getMaster] getHeight] - rand() * ($band - [[$inst getMaster] getHeight]))}]
      incr moved
    }
  }
  puts "North port registers and their port logic: [llength $cells] cells, $moved moved into the north band"
}

# Release the port buffers for legalization
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_global_place.odb
