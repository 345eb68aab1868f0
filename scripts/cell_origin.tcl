# Hoopoe-SFE cell origin

if {![info exists ::env(BUILD)] || $::env(BUILD) eq ""} {
  error "CELL ORIGIN FAIL: BUILD is not set"
}
set build $::env(BUILD)
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "sfe"}]
puts "Level $level, build $build"
set report [expr {[info exists ::env(CELL_ORIGIN_REPORT)] ? $::env(CELL_ORIGIN_REPORT) : "$build/reports/cell_origin.txt"}]

# Stage databases in flow order, each with its column label
set stages {
  1_synth synth
  2_1_floorplan floorplan
  2_2_pins pins
  2_3_scan scan
  2_4_grid grid
  3_1_global_place global_place
  3_place place
  3_stitch stitch
  4_cts cts
  5_1_grt grt
  5_route route
  5_eco eco
  5_hold hold
  6_final final
}

# Check that every stage database is there before reading any
set missing {}
foreach {stage label} $stages {
  if {![file isfile $build/$stage.odb]} {
    lappend missing $build/$stage.odb
  }
}
if {[llength $missing]} {
  error "CELL ORIGIN FAIL: missing stage database [join $missing {, }]"
}

# Origin classes in the order of the table. Instances that synthesis wrote
# are matched by name before these patterns are tried. A pattern is matched
# against the last level of the instance name, because the resizer puts its
# buffers inside the hierarchy of their loads (u_writeback/hold12).
set classes {
  synthesized "Synthesized logic and flops" {}
  tie         "Tie cells"                   {}
  memory      "Memories"                    {}
  physical    "Taps and end caps"           {^TAP_TAPCELL_ROW_[0-9]+_[0-9]+$ ^PHY_EDGE_ROW_[0-9]+_}
  fill        "Fill"                        {^FILLER_[0-9]+_[0-9]+$}
  port        "Port buffers"                {^input[0-9]+$ ^output[0-9]+$}
  scan_port   "Scan port buffers"           {^scan_input_buffer_ ^scan_output_buffer_}
  design      "Design repair buffers"       {^wire[0-9]+$ ^load_slew[0-9]+$}
  setup       "Setup repair buffers"        {^rebuffer[0-9]+$}
  scan_hold   "Scan hold buffers, flow"     {^scan_hold_[0-9]+_[0-9]+$ ^route_scan_hold_[0-9]+_[0-9]+$}
  hold        "Hold buffers, resizer"       {^hold[0-9]+$}
  clock_tree  "Clock tree buffers"          {^clkbuf_ ^clkload[0-9]+$ ^delaybuf_[0-9]+_}
  balance     "Clock balancing buffers"     {^clock_balance_[0-9]+_[0-9]+_[0-9]+$ ^clock_gate_delay_[0-9]+_[0-9]+$}
  mem_clock   "Memory clock drivers"        {_clock_driver[0-9]*$}
}

proc lookup {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc leaf_name {name} {
  regsub {^.*[^\\]/} $name {} leaf
  return $leaf
}

proc pattern_class {name} {
  set leaf [leaf_name $name]
  foreach {class label patterns} $::classes {
    foreach pattern $patterns {
      if {[regexp $pattern $leaf]} {
        return $class
      }
    }
  }
  return ""
}

# Follow each stage database in turn. An instance belongs to the stage from
# which it is present in every later database. The scan stage destroys each
# plain flop and creates its scan twin under the same name, so a flop whose
# master turns into a scan flop is counted at the stage where it turned.
array set first {}
array set swapped {}
array set previous {}
set removed_total 0
set stage_index 0
set stage_count [expr {[llength $stages] / 2}]
foreach {stage label} $stages {
  incr stage_index
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "CELL ORIGIN FAIL: $stage.odb holds no block"
  }
  set block [$chip getBlock]

  array unset current
  array set current {}
  set added 0
  set turned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set current($name) $master
    if {![info exists previous($name)]} {
      set first($name) $stage
      unset -nocomplain swapped($name)
      incr added
    } elseif {![string match SDF* $previous($name)] && [string match SDF* $master]} {
      set swapped($name) $stage
      incr turned
    }
  }

  # Forget instances that this stage removed
  set removed {}
  foreach name [array names previous] {
    if {![info exists current($name)]} {
      lappend removed "$name ($previous($name))"
      unset first($name)
      unset -nocomplain swapped($name)
    }
  }
  incr removed_total [llength $removed]

  puts [format "Read %-22s %7d instances, %6d added, %d removed, %d turned scan" \
    $stage.odb [array size current] $added [llength $removed] $turned]
  foreach entry [lsort $removed] {
    puts "  removed $entry"
  }

  array unset previous
  array set previous [array get current]
  if {$stage_index < $stage_count} {
    odb::dbDatabase_destroy $db
  }
}
array unset current
array unset previous

# Classify each instance of the final database
set dbu [$block getDbUnitsPerMicron]
set count [dict create]
set area [dict create]
set placed [dict create]
set members [dict create]
set unknown {}
set instances [$block getInsts]
foreach inst $instances {
  set name [$inst getName]
  set master [$inst getMaster]
  set origin $first($name)
  set stage [expr {[info exists swapped($name)] ? $swapped($name) : $origin}]
  if {$origin eq "1_synth"} {
    if {[$master isBlock]} {
      set class memory
    } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      set class tie
    } else {
      set class synthesized
    }
  } else {
    set class [pattern_class $name]
  }
  if {$class eq ""} {
    lappend unknown "$name ([$master getName]), added at $stage"
    continue
  }
  dict incr count $class,$stage
  dict incr count $class
  dict set area $class [expr {[lookup $area $class 0.0] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isPlaced]} {
    dict incr placed $class
  }
  if {$class in {scan_hold hold}} {
    dict lappend members $class $inst
  }
}
if {[llength $unknown]} {
  puts "Instances that fit no origin class: [llength $unknown]"
  foreach entry [lrange [lsort $unknown] 0 19] {
    puts "  $entry"
  }
  error "CELL ORIGIN FAIL: [llength $unknown] instances of 6_final.odb fit no origin class"
}

# Hold the sum of the classes to the database's own count
set total 0
foreach {class label patterns} $classes {
  incr total [lookup $count $class 0]
}
if {$total != [llength $instances]} {
  error "CELL ORIGIN FAIL: the classes hold $total instances, 6_final.odb holds [llength $instances]"
}
puts "Classified all [llength $instances] instances of 6_final.odb"

# Trace the hold buffers. A buffer's end loads are the first pins past any
# chain of buffers that follows it, and its source is the first driver
# before any chain of buffers that leads to it.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc end_loads {buffer} {
  set loads {}
  set pending [list $buffer]
  set seen [dict create [$buffer getName] 1]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    set net [signal_net $inst 1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend pending $load
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
  }
  return $loads
}

proc source_is_input_port {buffer} {
  set inst $buffer
  set seen [dict create]
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set net [signal_net $inst 0]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc load_unit {name} {
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "(top level)"
}

# Group each hold buffer once, by the first group that fits in this order:
# scan inputs, memory inputs, input ports, output ports, then the unit that
# holds most of its end loads (the first such unit by name on a tie)
set groups [dict create]
set mixed [dict create]
set several_units 0
foreach class {scan_hold hold} {
  foreach buffer [lookup $members $class {}] {
    set loads [end_loads $buffer]
    if {![llength $loads]} {
      error "CELL ORIGIN FAIL: hold buffer [$buffer getName] drives no load"
    }
    set kinds [dict create]
    set units [dict create]
    foreach {kind load} [concat {*}$loads] {
      if {$kind eq "port"} {
        dict set kinds output 1
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set kinds memory 1
      } elseif {[[$load getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
        dict set kinds scan 1
      } else {
        dict set kinds register 1
        dict incr units [load_unit [$inst getName]]
      }
    }
    if {[source_is_input_port $buffer]} {
      dict set kinds input 1
    }
    if {[dict size $kinds] > 1} {
      dict incr mixed [join [lsort [dict keys $kinds]] " and "]
    }
    if {[dict exists $kinds scan]} {
      set group "Scan inputs"
    } elseif {[dict exists $kinds memory]} {
      set group "Memory inputs"
    } elseif {[dict exists $kinds input]} {
      set group "Input ports"
    } elseif {[dict exists $kinds output]} {
      set group "Output ports"
    } else {
      if {[dict size $units] > 1} {
        incr several_units
      }
      set best ""
      foreach unit [lsort [dict keys $units]] {
        if {$best eq "" || [dict get $units $unit] > [dict get $units $best]} {
          set best $unit
        }
      }
      set group "Register to register, $best"
    }
    dict incr groups $group,$class
    dict incr groups $group
  }
}

set hold_total 0
set group_names {}
foreach key [dict keys $groups] {
  if {![regexp {,(scan_hold|hold)$} $key]} {
    lappend group_names $key
    incr hold_total [dict get $groups $key]
  }
}
set hold_buffers [expr {[lookup $count scan_hold 0] + [lookup $count hold 0]}]
if {$hold_total != $hold_buffers} {
  error "CELL ORIGIN FAIL: the endpoint groups hold $hold_total buffers, the classes $hold_buffers"
}

# Write the tables
set columns {}
foreach {stage label} $stages {
  foreach {class name patterns} $classes {
    if {[dict exists $count $class,$stage]} {
      lappend columns $stage $label
      break
    }
  }
}

set lines {}
lappend lines "Cells of $level in $build/6_final.odb by origin and by the stage that added them"
lappend lines ""
set header [format "%-28s" Origin]
foreach {stage label} $columns {
  append header [format " %12s" $label]
}
append header [format " %9s" Total]
lappend lines $header
foreach {class name patterns} $classes {
  set line [format "%-28s" $name]
  foreach {stage label} $columns {
    set value [lookup $count $class,$stage 0]
    append line [format " %12s" [expr {$value ? $value : "-"}]]
  }
  append line [format " %9d" [lookup $count $class 0]]
  lappend lines $line
}
set line [format "%-28s" Total]
foreach {stage label} $columns {
  set value 0
  foreach {class name patterns} $classes {
    incr value [lookup $count $class,$stage 0]
  }
  append line [format " %12d" $value]
}
append line [format " %9d" $total]
lappend lines $line

lappend lines ""
lappend lines [format "%-28s %9s %12s %9s" Origin Cells "Area (um2)" Placed]
set area_total 0.0
set placed_total 0
foreach {class name patterns} $classes {
  set class_area [lookup $area $class 0.0]
  set area_total [expr {$area_total + $class_area}]
  incr placed_total [lookup $placed $class 0]
  lappend lines [format "%-28s %9d %12.1f %9d" $name [lookup $count $class 0] $class_area [lookup $placed $class 0]]
}
lappend lines [format "%-28s %9d %12.1f %9d" Total $total $area_total $placed_total]

set fill [lookup $count fill 0]
set placed_cells [expr {$placed_total - [lookup $placed fill 0]}]
set standard [expr {$total - $fill - [lookup $count physical 0] - [lookup $count memory 0]}]
set standard_area [expr {$area_total - [lookup $area fill 0.0] - [lookup $area physical 0.0] - [lookup $area memory 0.0]}]
lappend lines ""
lappend lines "Instances in 6_final.odb: [llength $instances]"
lappend lines "Placed instances without fill: $placed_cells"
lappend lines [format "Standard cells without fill, taps, end caps and memories: %d, %.1f um2" $standard $standard_area]
lappend lines "Instances removed after they were added: $removed_total"

lappend lines ""
lappend lines "Hold buffers by endpoint group"
lappend lines ""
lappend lines [format "%-44s %9s %9s %9s" Group Flow Resizer Total]
set ordered {}
foreach group {"Scan inputs" "Memory inputs" "Input ports" "Output ports"} {
  if {$group in $group_names} {
    lappend ordered $group
  }
}
foreach group [lsort [lsearch -all -inline $group_names "Register to register, *"]] {
  lappend ordered $group
}
foreach group $ordered {
  lappend lines [format "%-44s %9d %9d %9d" $group \
    [lookup $groups $group,scan_hold 0] [lookup $groups $group,hold 0] [dict get $groups $group]]
}
lappend lines [format "%-44s %9d %9d %9d" Total [lookup $count scan_hold 0] [lookup $count hold 0] $hold_total]
lappend lines ""
set mixed_total 0
foreach combination [dict keys $mixed] {
  incr mixed_total [dict get $mixed $combination]
}
lappend lines "Hold buffers with end loads or a source in more than one group: $mixed_total"
foreach combination [lsort [dict keys $mixed]] {
  lappend lines [format "  %-42s %9d" $combination [dict get $mixed $combination]]
}
lappend lines "Register to register hold buffers with end loads in more than one unit: $several_units"

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts ""
foreach line $lines {
  puts $line
}
puts ""
puts "CELL ORIGIN PASS ($level): [llength $instances] instances classified, $hold_total hold buffers grouped, table in $report"
