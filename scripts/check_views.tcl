# Hand-off views against the routed database

set step $::env(CHECK_STEP)
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$::env(RESULTS_DIR)/views"}]
set level $::env(SFE_LEVEL)

# A model arc may stand this far from flat timing at the same corner. Input
# arcs come from the same timing graph and agree to 0.01 ps. Output arcs
# re-time the port's driver at zero input slew and sit within 2.0 ps of the
# flat path in R6's design at SS, while a load counted twice at the port
# (4 fF) moves them by 10 to 15 ps.
set tolerance 5.0

set misses 0
proc miss {message} {
  global misses
  incr misses
  if {$misses <= 40} {
    puts "VIEWS MISS: $message"
  } elseif {$misses == 41} {
    puts "VIEWS MISS: further misses are counted, not printed"
  }
}

# Print the step's verdict; a miss fails the step
proc verdict {what} {
  global misses step
  if {$misses} {
    puts "CHECK VIEWS FAIL ($step): $misses misses in $what"
    error "$misses misses in $what"
  }
  puts "CHECK VIEWS PASS ($step): $what"
}

proc require_file {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  puts "Reading $path"
}

# Expand bus ranges such as name[0:511] into their bits
proc pin_order {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $line
    }
  }
  close $file
  return $names
}

# Return the edge a box touches, or "none"
proc edge_of {box width height} {
  lassign $box layer x0 y0 x1 y1
  set edges {}
  if {$x0 == 0} {lappend edges west}
  if {$x1 == $width} {lappend edges east}
  if {$y0 == 0} {lappend edges south}
  if {$y1 == $height} {lappend edges north}
  if {[llength $edges] != 1} {
    return none
  }
  return [lindex $edges 0]
}

# Read a Liberty model into a dict keyed by pin, timing type and table
proc read_model {path} {
  require_file $path
  set file [open $path]
  set arcs {}
  set pin ""
  set table ""
  set cell_pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      lappend cell_pins $pin
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> text]} {
      if {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
        dict set arcs $pin $type $table [list $related $index [split [string map {" " ""} $text] ,]]
      }
      set table ""
    }
  }
  close $file
  return [list $cell_pins $arcs]
}

# Interpolate a table over load, linearly between its points
proc table_at {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set point 0} {$point < $last} {incr point} {
    if {$load <= [lindex $index [expr {$point + 1}]] || $point == $last - 1} break
  }
  set x0 [lindex $index $point]
  set x1 [lindex $index [expr {$point + 1}]]
  set y0 [lindex $values $point]
  set y1 [lindex $values [expr {$point + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Return a port's model arcs; a port without a flat path must have none
proc arcs_of {name has_path} {
  global arcs
  set port_arcs [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {!$has_path && [dict size $port_arcs]} {
    miss "$name has model arcs and no timed path"
  }
  return $port_arcs
}

# Hold the worst difference of one kind of arc
proc compare {kind port table model flat} {
  global tolerance worst compared
  set difference [expr {$model - $flat}]
  dict incr compared $kind
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $table]
  }
  if {abs($difference) > $tolerance} {
    miss [format "%s %s %s: model %.2f ps, flat %.2f ps, %+.2f ps over %.1f ps" \
      $port $kind $table $model $flat $difference $tolerance]
  }
}

# Read a whole file
proc read_file {path} {
  require_file $path
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Return the first group of every line that matches
proc captures {pattern text} {
  set names {}
  foreach {line name} [regexp -all -inline -line $pattern $text] {
    lappend names $name
  }
  return $names
}

# Hold the names that a view carries to the level's name alone. A model's
# library carries the corner after the name (sfe3_ss).
proc expect_names {what found expected {suffix ""}} {
  global other_levels
  set others {}
  foreach name $found {
    set stem [string range $name 0 end-[string length $suffix]]
    if {[string match *$suffix $name] && $stem in $other_levels} {
      lappend others $name
    }
  }
  if {[llength $others]} {
    miss "$what carries [join [lsort -unique $others] {, }], the name of another level, expected $expected"
  } elseif {$found ne [list $expected]} {
    miss "$what carries [expr {[llength $found] ? [join $found {, }] : {no name}}], expected $expected"
  } else {
    puts "  $what: $expected"
  }
}

switch $step {
  names {
    # Find the levels by their sign-off configurations
    set levels {}
    foreach path [glob -nocomplain $::env(PROJECT_DIR)/signoff/*.toml] {
      if {![string match *.limits.toml $path]} {
        lappend levels [file rootname [file tail $path]]
      }
    }
    if {$level ni $levels} {
      error "level $level has no sign-off configuration in signoff, levels: [join [lsort $levels] {, }]"
    }
    set other_levels [lsearch -all -inline -not -exact $levels $level]
    puts "Level $level, other levels [join [lsort $other_levels] {, }], views in $views"

    # Read the abstract's macro
    set text [read_file $views/$level.lef]
    expect_names "MACRO in $level.lef" [captures {^MACRO\s+(\S+)\s*$} $text] $level
    expect_names "FOREIGN in $level.lef" [captures {^\s*FOREIGN\s+(\S+)} $text] $level
    set ends {}
    foreach name [captures {^END\s+(\S+)\s*$} $text] {
      if {$name ni {LIBRARY UNITS PROPERTYDEFINITIONS}} {
        lappend ends $name
      }
    }
    expect_names "END of the macro in $level.lef" $ends $level

    # Read each model's library and cell
    foreach suffix {ss ff} {
      set text [read_file $views/${level}_$suffix.lib]
      expect_names "library in ${level}_$suffix.lib" [captures {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text] ${level}_$suffix _$suffix
      expect_names "cell in ${level}_$suffix.lib" [captures {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] $level
    }

    # Read the netlist's modules. The netlist is flat, so its one module is the top.
    set text [read_file $views/$level.v]
    expect_names "module in $level.v" [captures {^\s*module\s+\\?([^\s(;]+)} $text] $level
    unset text

    # Read the design named in the parasitics' header
    set path $views/$level.spef
    require_file $path
    set file [open $path]
    set found {}
    for {set count 0} {$count < 40 && [gets $file line] >= 0} {incr count} {
      if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> name]} {
        lappend found $name
      }
      if {[string match {\*NAME_MAP*} $line]} break
    }
    close $file
    expect_names "*DESIGN in $level.spef" $found $level

    # List the cells of the layout view and of the final layout with KLayout.
    # Every cell but the top must keep its name and its shape count.
    set lister {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    print("TOP", cell.name)
for cell in layout.each_cell():
    print("CELL", cell.name, sum(cell.shapes(layer).size() for layer in layout.layer_indexes()))
}
    set layouts {}
    foreach path [list $views/$level.gds $::env(RESULTS_DIR)/6_final.gds] {
      require_file $path
      if {[catch {exec $::env(PYTHON_EXE) -c $lister $path 2>@1} listing]} {
        error "KLayout could not read $path: $listing"
      }
      set cells {}
      foreach {line name shapes} [regexp -all -inline -line {^CELL (\S+) (\d+)$} $listing] {
        dict set cells $name $shapes
      }
      if {![dict size $cells]} {
        error "KLayout listed no cells of $path"
      }
      lappend layouts [captures {^TOP (\S+)$} $listing] $cells
    }
    lassign $layouts tops cells final_tops final_cells
    expect_names "top cell of $level.gds" $tops $level
    foreach name [dict keys $cells] {
      if {$name ni $tops && $name in $other_levels} {
        miss "$level.gds holds a cell $name, the name of another level"
      }
    }
    if {[llength $tops] == 1 && [llength $final_tops] == 1} {
      set top [lindex $tops 0]
      set renamed [dict remove $cells $top]
      dict set renamed [lindex $final_tops 0] [dict get $cells $top]
      if {[lsort -stride 2 $renamed] ne [lsort -stride 2 $final_cells]} {
        miss "$level.gds differs from 6_final.gds in its cells or their shape counts"
      }
    } else {
      miss "[llength $tops] top cells in $level.gds, [llength $final_tops] in 6_final.gds"
    }
    puts "  $level.gds: [dict size $cells] cells, [tcl::mathop::+ {*}[dict values $cells]] shapes; 6_final.gds: [dict size $final_cells] cells, [tcl::mathop::+ {*}[dict values $final_cells]] shapes"

    # Find views left under another level's name
    foreach other $other_levels {
      foreach name [list $other.lef ${other}_ss.lib ${other}_ff.lib $other.gds $other.v $other.spef] {
        if {[file exists $views/$name]} {
          miss "$views/$name is a view named after the level $other"
        }
      }
    }
    verdict "the name $level in the abstract, both models, the layout, the netlist and the parasitics"
  }

  abstract {
    # Abstract against the routed database and the east pin order
    require_file $::env(RESULTS_DIR)/6_final.odb
    read_db $::env(RESULTS_DIR)/6_final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    require_file $views/$level.lef
    read_lef -library $views/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "$views/$level.lef holds no macro $level"
    }

    # Compare the outline
    if {[$die xMin] != 0 || [$die yMin] != 0} {
      miss "the die does not start at the origin"
    }
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
      miss "LEF size [$master getWidth] x [$master getHeight], die $width x $height (database units)"
    }
    puts "Outline: LEF [$master getWidth] x [$master getHeight], die $width x $height (database units)"

    # Compare every signal pin's direction, layer, shape and edge
    set lef_edges {}
    set checked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set lef_boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend lef_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        miss "LEF pin $name is no port of the database"
        continue
      }
      set db_boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend db_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[$mterm getIoType] ne [$bterm getIoType]} {
        miss "$name is [$mterm getIoType] in the LEF, [$bterm getIoType] in the database"
      }
      if {[llength $lef_boxes] != 1} {
        miss "$name has [llength $lef_boxes] shapes in the LEF"
        continue
      }
      set lef_box [lindex $lef_boxes 0]
      set lef_edge [edge_of $lef_box $width $height]
      set db_edge [expr {[llength $db_boxes] == 1 ? [edge_of [lindex $db_boxes 0] $width $height] : "none"}]
      if {$lef_edge eq "none"} {
        miss "$name is on no single edge in the LEF: $lef_box"
      } elseif {$lef_edge ne $db_edge} {
        miss "$name is on the $lef_edge edge in the LEF, $db_edge in the database"
      }
      if {[lindex $lef_box 0] ne [lindex $db_boxes 0 0]} {
        miss "$name is on [lindex $lef_box 0] in the LEF, [lindex $db_boxes 0 0] in the database"
      } elseif {$lef_boxes ne $db_boxes} {
        miss "$name is at $lef_box in the LEF, $db_boxes in the database"
      }
      dict lappend lef_edges $lef_edge [list $name [lindex $lef_box 2]]
      incr checked
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[$master findMTerm [$bterm getName]] eq "NULL"} {
        miss "port [$bterm getName] has no pin in the LEF"
      }
    }
    foreach supply {VDD VSS} {
      if {[$master findMTerm $supply] eq "NULL"} {
        miss "the LEF has no $supply pin"
      }
    }
    puts "Signal pins compared: $checked of [llength [$block getBTerms]] ports"
    foreach edge {west east north south} {
      puts "  $edge edge: [llength [expr {[dict exists $lef_edges $edge] ? [dict get $lef_edges $edge] : {}}]] pins"
    }

    # Compare the east edge, south to north, with the pin order and its copy in the views
    set order [pin_order $::env(EAST_PIN_ORDER)]
    require_file $views/east_pin_order.txt
    if {[pin_order $views/east_pin_order.txt] ne $order} {
      miss "$views/east_pin_order.txt differs from $::env(EAST_PIN_ORDER)"
    }
    set east {}
    foreach pin [lsort -integer -index 1 [expr {[dict exists $lef_edges east] ? [dict get $lef_edges east] : {}}]] {
      lappend east [lindex $pin 0]
    }
    if {[llength $east] != [llength $order]} {
      miss "[llength $east] pins on the east edge of the LEF, [llength $order] in the pin order"
    }
    for {set position 0} {$position < min([llength $east], [llength $order])} {incr position} {
      if {[lindex $east $position] ne [lindex $order $position]} {
        miss "east pin $position from the south is [lindex $east $position] in the LEF, [lindex $order $position] in the pin order"
      }
    }
    puts "East edge: [llength $east] pins against [llength $order] in the pin order"
    verdict "the abstract's outline, [expr {$checked}] pins and the east pin order"
  }

  slow - fast {
    # Flat timing at one corner
    set corner $step
    set model_file ${level}_[dict get {slow ss fast ff} $corner].lib
    lassign [read_model $views/$model_file] cell_pins arcs
    puts "Model arcs read for [dict size $arcs] pins"
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
    require_file $::env(RESULTS_DIR)/6_final.odb
    read_db $::env(RESULTS_DIR)/6_final.odb
    require_file $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

    # Read the functional constraints, as sign-off does and less set_driving_cell,
    # exactly as the models were written
    unset -nocomplain ::env(SFE_SCAN_EN_FREE)
    set file [open $::env(SDC_FILE)]
    set kept {}
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
      }
    }
    close $file
    set sdc $::env(OBJECTS_DIR)/check_views_$corner.sdc
    set file [open $sdc w]
    puts $file [join $kept \n]
    close $file
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "Constraints from $::env(SDC_FILE) without set_driving_cell, clocks propagated"

    # The model's arcs carry the corner's own delays; the parent applies its
    # on-chip variation and clock uncertainty, so both are taken out here.
    # Every port is then timed from or to its clock edge with no budget.
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    set clock_of {}
    set period_of {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
      }
      dict set period_of [get_name $clock] [get_property $clock period]
    }
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach port [concat $inputs $outputs] {
      set name [get_full_name $port]
      set related ""
      if {[dict exists $arcs $name]} {
        dict for {type tables} [dict get $arcs $name] {
          dict for {table arc} $tables {
            set related [lindex $arc 0]
          }
        }
      }
      set clocks [expr {[dict exists $clock_of $related] ? [dict get $clock_of $related] : [dict values $clock_of]}]
      set add {}
      foreach clock $clocks {
        if {[get_property $port direction] eq "input"} {
          set_input_delay 0 -clock $clock {*}$add $port
        } else {
          set_output_delay 0 -clock $clock {*}$add $port
        }
        set add -add_delay
      }
    }
    puts "Timing [llength $inputs] inputs and [llength $outputs] outputs at the $corner corner"
    report_wns

    # Find the inputs that are timed, and to which clock
    set worst {}
    set compared {}
    set timed 0
    foreach port $inputs {
      set name [get_full_name $port]
      set ends [find_timing_paths -from $port -path_delay max]
      set has_path [llength $ends]
      if {$has_path} {
        set capture [get_name [[lindex $ends 0] target_clk]]
        set bounded [[lindex $ends 0] is_path_delay]
      }
      set model_arcs [arcs_of $name $has_path]
      if {!$has_path} continue
      incr timed
      if {![dict exists $model_arcs setup_rising]} {
        miss "$name is timed to $capture and has no setup arc in the model"
        continue
      }
      set related [lindex [dict get $model_arcs setup_rising rise_constraint] 0]
      if {![dict exists $clock_of $related] || [dict get $clock_of $related] ne $capture} {
        miss "$name is captured by $capture, its model arcs relate to $related"
        continue
      }
      set period [dict get $period_of $capture]

      # An input bounded by a maximum delay (the resets) has its arcs taken from
      # the capture clock's latency, as the model's writer does, because the
      # bound does not pass into the model
      foreach {table transition} {rise_constraint rise fall_constraint fall} {
        if {$bounded} {
          set end [lindex [find_timing_paths -${transition}_from $port -path_delay max] 0]
          set flat [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e12}]
        } else {
          set flat [expr {$period - [get_property $port slack_max_$transition]}]
        }
        if {![dict exists $model_arcs setup_rising $table]} {
          miss "$name has no setup $table in the model"
        } else {
          compare setup $name $table [lindex [dict get $model_arcs setup_rising $table] 2 0] $flat
        }

        set slack [get_property $port slack_min_$transition]
        if {$slack eq "INF"} {
          if {[dict exists $model_arcs hold_rising $table]} {
            miss "$name has a hold $table in the model and no flat hold path"
          }
        } elseif {![dict exists $model_arcs hold_rising $table]} {
          miss "$name has no hold $table in the model"
        } else {
          compare hold $name $table [lindex [dict get $model_arcs hold_rising $table] 2 0] [expr {-$slack}]
        }
      }
    }
    puts "Inputs timed: $timed of [llength $inputs]"

    # Compare the outputs' clock to output arcs at the constraints' load
    set timed 0
    foreach port $outputs {
      set name [get_full_name $port]
      set has_path [expr {[get_property $port slack_max_rise] ne "INF" || [get_property $port slack_max_fall] ne "INF"}]
      set model_arcs [arcs_of $name $has_path]
      if {!$has_path} continue
      incr timed
      if {![dict exists $model_arcs rising_edge]} {
        miss "$name is timed and has no clock to output arc in the model"
        continue
      }
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      foreach {table transition} {cell_rise rise cell_fall fall} {
        if {![dict exists $model_arcs rising_edge $table]} {
          miss "$name has no $table in the model"
          continue
        }
        lassign [dict get $model_arcs rising_edge $table] related index values
        set period [dict get $period_of [dict get $clock_of $related]]
        set flat [expr {$period - [get_property $port slack_max_$transition]}]
        compare "clock to output" $name $table [table_at $index $values $load] $flat
      }
    }
    puts "Outputs timed: $timed of [llength $outputs]"

    foreach kind {setup hold "clock to output"} {
      if {![dict exists $worst $kind]} {
        miss "no $kind arc compared"
        continue
      }
      lassign [dict get $worst $kind] difference port table
      puts [format "%-16s %5d arcs, largest difference %+.2f ps (%s %s), tolerance %.1f ps" \
        $kind [dict get $compared $kind] $difference $port $table $tolerance]
    }
    verdict "$model_file against flat timing at the $corner corner"
  }

  netlist {
    # Netlist with its parasitics, read as a parent would
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow
    foreach library $::env(SLOW_LIB_FILES) {
      read_liberty -corner slow $library
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    require_file $views/$level.v
    read_verilog $views/$level.v
    link_design $level
    require_file $views/$level.spef
    read_spef -corner slow $views/$level.spef

    # Drivers left without parasitics must have no load: the clock tree's
    # dummy loads and dangling buffers, which the extractor writes no net for
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      puts $report
      error "report_parasitic_annotation printed no counts"
    }
    set nets [llength [get_nets -hierarchical *]]
    puts "Nets: $nets, drivers unannotated: $unannotated, partially annotated: $partial"
    if {$partial} {
      miss "$partial drivers partially annotated"
    }
    set dummy_loads 0
    set dangling {}
    foreach line [split $report \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        miss "unannotated driver $name is no pin of the netlist"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads {}
      if {[llength $net] && $net ne "NULL"} {
        set loads [concat [get_pins -quiet -of_objects $net -filter {direction == input}] \
          [get_ports -quiet -of_objects $net -filter {direction == output}]]
      }
      if {[llength $loads]} {
        miss "$name drives [llength $loads] loads on [get_full_name $net] without parasitics"
      } elseif {[string match clkload* $name]} {
        incr dummy_loads
      } else {
        lappend dangling $name
      }
    }
    puts "Unannotated drivers without a load: $dummy_loads clock tree dummy loads, [llength $dangling] others"
    foreach name $dangling {
      puts "  $name"
    }
    verdict "every loaded net of $nets annotated from $level.spef"
  }

  default {
    error "CHECK_STEP must be names, abstract, slow, fast or netlist, not $step"
  }
}
