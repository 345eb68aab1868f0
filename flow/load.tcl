# Stage database loading and reports

# Read the libraries of both corners, a stage database and the functional constraints
proc load_stage {database} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }

  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(RESIZER_DONT_USE_CELLS)

  # Estimate clock wires on M5, which the tree's trunks use. The database
  # keeps no wire setting, so a stage that reads the tree must set the one
  # that the tree was built with.
  set_wire_rc -clock -layer M5
}

# Propagate the clocks of a built tree, estimate its wires and read the
# constraints again, so that the port budgets count from the tree's
# arrivals. The clocks are propagated before the estimate, because the
# resizer gives the nets of an ideal clock no wire parasitics.
proc time_built_tree {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
}

# Write a stage database and say so
proc save_stage {database} {
  write_db $::env(RESULTS_DIR)/$database
  puts "Saved $::env(RESULTS_DIR)/$database"
}

# Report setup and hold slack at each corner, in the library's time unit (ps)
proc report_corners {title} {
  puts $title
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Delay each scan input that misses hold by more than its margin (ps) with
# a buffer of its own. A scan input shares its driver with functional loads,
# whose setup paths keep the resizer from buffering the driver. A hop
# between two flops on one clock net has its own margin, and a hop that
# crosses clock nets the margin that its drift in routing calls for.
proc delay_scan_inputs {buffer same_margin cross_margin rounds prefix estimate} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    set crossing 0
    foreach pin [get_pins -hierarchical */SI] {
      set slack [get_property $pin slack_min]
      if {$slack >= max($same_margin, $cross_margin)} continue
      set margin $cross_margin
      set scan_input [sta::sta_to_db_pin $pin]
      set clock_net [[[$scan_input getInst] findITerm CLK] getNet]
      set net [$scan_input getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL" && [$clock getNet] eq $clock_net} {
            set margin $same_margin
          }
          break
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      if {$slack < $margin} {
        lappend short $pin
        if {$margin == $cross_margin} {
          incr crossing
        }
      }
    }
    puts "Scan input hold round $round: [llength $short] scan inputs under the margin, $crossing of them across clock nets"
    if {![llength $short]} {
      return
    }
    set index 0
    foreach pin $short {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name ${prefix}_${round}_$index
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      incr index
    }
    estimate_parasitics -$estimate
  }
}
