# Hoopoe-SFE placement reports

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage $::env(STAGE_DATABASE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Count cells by kind and threshold voltage
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind "scan flop"
  } elseif {[string match ICG* $name]} {
    set kind "clock gate"
  } elseif {[$master isSequential]} {
    set kind "other sequential"
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind "buffer or inverter"
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  if {$kind ni {memory tap}} {
    regexp {_ASAP7_75t_(\w+)$} $name -> flavor
    dict incr counts "flavor $flavor"
  }
}
set cells 0
set cell_area 0.0
puts "Cells by kind"
foreach kind {logic "buffer or inverter" "scan flop" "other sequential" "clock gate" tap memory} {
  if {![dict exists $counts $kind]} continue
  puts [format "  %-20s %7d  %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {memory tap}} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
puts [format "Placed cells without taps: %d, area %.1f um2" $cells $cell_area]
foreach flavor {L R SL} {
  set count [expr {[dict exists $counts "flavor $flavor"] ? [dict get $counts "flavor $flavor"] : 0}]
  puts [format "  threshold %-3s %7d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$cell_area + [dict get $areas memory] + [dict get $areas tap]}]
puts [format "Die %.3f by %.3f um, core %.3f by %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "Memory area %.1f um2, utilization with taps and memories %.2f%%" \
  [dict get $areas memory] [expr {100.0 * $used / $core_area}]]

# Centre of each unit, multipliers by index
set sums {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {[regexp {^u_mul_pool/[^/]*?\\?\[(\d+)\\?\]} $name -> index]} {
    set unit "multiplier $index"
  }
  lassign [$inst getLocation] x y
  if {[dict exists $sums $unit]} {
    lassign [dict get $sums $unit] count x_sum y_sum
  } else {
    lassign {0 0 0} count x_sum y_sum
  }
  dict set sums $unit [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
}
puts "Unit centres"
foreach unit [lsort [dict keys $sums]] {
  lassign [dict get $sums $unit] count x_sum y_sum
  if {$count < 100} continue
  puts [format "  %-20s %6d cells at %6.1f %6.1f um" $unit $count \
    [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]
}

# Worst and total negative setup slack, and worst hold slack, at each corner.
# Read each search's figures before the next search, which frees its paths.
foreach corner $::env(CORNERS) {
  set total 0.0
  set violations 0
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path_end slack]}]
    incr violations
  }
  set worst_setup [[lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set worst_hold [[lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  puts [format "Corner %s: worst setup slack %.1f ps, total negative setup slack %.1f ps over %d endpoints, worst hold slack %.1f ps" \
    $corner [expr {$worst_setup * 1e12}] [expr {$total * 1e12}] $violations [expr {$worst_hold * 1e12}]]
}

# Worst endpoints and paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
