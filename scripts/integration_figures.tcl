# Hoopoe-SFE integration figures

source $::env(PROJECT_DIR)/flow/netlist.tcl

set corner $::env(FIGURES_CORNER)
set database $::env(RESULTS_DIR)/6_final.odb
set parasitics $::env(RESULTS_DIR)/6_final.spef
foreach path [list $database $parasitics] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}

# Read one corner's libraries, the layout and its parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $database
read_spef -corner $corner $parasitics
puts "Database $database, modified [file mtime $database], corner $corner, level $::env(SFE_LEVEL)"

# Read the functional constraints as sign-off does, with the tree built
unset -nocomplain ::env(SFE_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the memories and find their row
set memories {}
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
    set box [$inst getBBox]
    lappend row [$box yMin] [$box yMax]
  }
}

# Measure each clock's insertion delay over its register and memory clock pins
set memory_pins 0
foreach clock {core_clk ring_clk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {![llength $pins]} {
    error "No clock pin found on $clock"
  }
  set on_memories 0
  foreach pin $pins {
    if {[get_full_name [get_cells -of_objects $pin]] in $memories} {
      incr on_memories
    }
  }
  incr memory_pins $on_memories

  set total 0.0
  set earliest ""
  set latest ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      error "No $clock arrival at [get_full_name $pin]"
    }
    set early [sta::time_sta_ui [$early arrival]]
    set late [sta::time_sta_ui [$late arrival]]
    set total [expr {$total + $early + $late}]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  puts [format "INSERTION %s %s pins %d memories %d mean %.3f earliest %.3f %s latest %.3f %s" $clock $corner \
    [llength $pins] $on_memories [expr {$total / (2 * [llength $pins])}] {*}$earliest {*}$latest]
}
if {$memory_pins != [llength $memories]} {
  error "$memory_pins memory clock pins timed, for [llength $memories] memories"
}

# The layout figures do not depend on the corner, so the slow session alone prints them
if {$corner eq "slow"} {
  report_port_spread "Final database, extracted" core_clk [expr {0.05 * [get_property [get_clocks core_clk] period]}]

  # List the M8 straps, which the abstract hides under its obstruction
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "No net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        set short [expr {min([$wire getDX], [$wire getDY])}]
        set long [expr {max([$wire getDX], [$wire getDY])}]
        if {$short < $dbu || $long < 4 * $short} continue
        puts [format "STRAP %s M8 %.3f %.3f %.3f %.3f" $net_name \
          [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
          [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  puts "MEMORIES [llength $memories] [join $memories { }]"
  if {[llength $row]} {
    puts [format "MEMORY ROW %.2f %.2f" [expr {double([tcl::mathfunc::min {*}$row]) / $dbu}] \
      [expr {double([tcl::mathfunc::max {*}$row]) / $dbu}]]
  }

  # Describe each input's first cells: masters and the farthest from the pin
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set farthest {0.0 0 0}
    set masters {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > [lindex $farthest 0]} {
        set farthest [list $distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      lappend masters [[[$iterm getInst] getMaster] getName]
    }
    puts [format "INPUT %s %.1f %.2f %.2f %s" [$bterm getName] {*}$farthest [join [lsort -unique $masters] ,]]
  }
}
puts "INTEGRATION FIGURES DONE $corner"
