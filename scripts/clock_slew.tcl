# Hoopoe-SFE clock tree slew

set corner $::env(CHECK_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
set database [expr {[info exists ::env(STAGE_DATABASE)] ? $::env(STAGE_DATABASE) : "6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]

# Read one corner's libraries, the layout and its parasitics
source $::env(PROJECT_DIR)/scripts/read_corner.tcl
read_corner $corner $database $parasitics

# Note each clock-path transition limit that the constraints set, as they are read.
# A limit on clocks without -data_path covers their clock paths too.
set limits {}
proc ::set_max_transition {args} {
  global limits
  set flags {}
  set values {}
  foreach argument $args {
    if {[string index $argument 0] eq "-"} {
      lappend flags $argument
    } else {
      lappend values $argument
    }
  }
  lassign $values value objects
  if {"-clock_path" in $flags || "-data_path" ni $flags} {
    foreach object $objects {
      if {[string match *_p_Clock $object]} {
        dict set limits [get_name $object] $value
      }
    }
  }
  ::sta::set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $sdc]]
puts "Clock tree slew at the $corner corner in $mode ($sdc), $database, parasitics from $parasitics"
if {[dict size $limits]} {
  dict for {clock value} $limits {
    puts "Clock-path transition limit of $clock: $value"
  }
} else {
  puts "The constraints set no clock-path transition limit, so slews are reported and not judged"
}

proc is_gate {master} {
  return [string match ICG* [$master getName]]
}

# Walk each clock from its port through buffers, inverters, gates and other
# combinational cells to the clock pins of registers and memories
set block [ord::get_db_block]
set tree {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      error "Clock $clock_name has a source that is no port"
    }
    dict set tree [get_full_name $source] [list $clock_name port]
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $tree $name]} continue
      if {[$master isBlock]} {
        dict set tree $name [list $clock_name sink]
        continue
      }
      if {[is_gate $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set kind gate
      } elseif {[$master isSequential]} {
        dict set tree $name [list $clock_name sink]
        continue
      } else {
        set kind [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? "buffer" : "logic"}]
      }
      dict set tree $name [list $clock_name $kind]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set tree "[$inst getName]/[[$output getMTerm] getName]" [list $clock_name $kind]
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Read the worst slew at every pin of the trees
sta::find_timing_cmd 1
set worst {}
set over 0
dict for {name entry} $tree {
  lassign $entry clock kind
  if {$kind eq "port"} {
    set slew [get_property [get_ports $name] slew_max]
  } else {
    set slew [get_property [sta::find_pin $name] slew_max]
  }
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
    if {$over < 10} {
      puts [format "  %s (%s of %s): %.1f over the limit %s" $name $kind $clock $slew [dict get $limits $clock]]
    }
    incr over
  }
}
set counts {}
dict for {name entry} $tree {
  dict incr counts [lindex $entry 1]
}
foreach kind {port buffer gate logic sink} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slew name
    puts [format "  %-6s %6d pins, worst slew %.1f at %s" $kind [dict get $counts $kind] $slew $name]
  }
}

if {$over} {
  error "CLOCK SLEW FAIL at the $corner corner in $mode: $over of [dict size $tree] pins over their limit"
}
puts "CLOCK SLEW PASS at the $corner corner in $mode: [dict size $tree] pins, [dict size $limits] clocks with a limit"
