# Hoopoe-SFE slew and hold repair by threshold voltage on the routed database
#
# Mends slew and hold misses that routing again after the repair stage
# left, with no change to the wires. The driver of each pin over its slew
# limit takes the twin of the next lower threshold voltage (RVT to LVT to
# SLVT), which drives harder. Each failing hold path's launching register,
# or else the cell that drives its endpoint, takes the twin of the next
# higher threshold voltage. The twins share their layout, so the routed
# wires and their extraction stay valid, and the timing here is the
# sign-off's. A swap that would cost a setup or hold miss is taken back.

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/extracted.tcl

set ::env(CORNERS) "slow fast typical"
load_stage 5_eco.odb
read_parasitics $::env(RESULTS_DIR)/5_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Margins in ps. Nothing is estimated here, so the setup floor only covers
# the rounding between this timing and the sign-off's. Hold keeps release
# 1.0's worst sign-off hold (+3.1 ps at FF) on top of that rounding.
set hold_margin 6
set setup_floor 3

# Return the master of the next threshold voltage up or down, or nothing
proc twin {master direction} {
  set name [$master getName]
  set steps [dict get {up {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    down {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}} $direction]
  foreach {from to} $steps {
    if {[string match *$from $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
        return $twin
      }
      return ""
    }
  }
  return ""
}

# Return the instance that drives a net, or nothing
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the worst slack through an instance's outputs, in ps
proc slack_through {inst property} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the worst setup slack and the sum of hold misses over the corners, in ps
proc timing_figures {} {
  set setup 1e9
  set misses 0.0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set misses [expr {$misses - [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]}]
  }
  return [list $setup $misses]
}

# Return the pins over their slew limit, from the checker's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line all name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

report_corners "Before the threshold voltage swaps"
report_check_types -max_slew -max_capacitance -violators

# Swap the driver of each pin over its slew limit to a lower threshold
# voltage, for at most three rounds
set swapped {}
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violators]
  puts "Slew round $round: [llength $pins] pins over their limit"
  if {![llength $pins]} {
    break
  }
  set changed 0
  foreach name $pins {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver [net_driver_inst $net]
    if {$driver eq ""} continue
    set master [$driver getMaster]
    set faster [twin $master down]
    if {$faster eq ""} continue
    $driver swapMaster $faster
    sta::find_timing_cmd 1
    if {[slack_through $driver slack_min] < $hold_margin} {
      $driver swapMaster $master
      sta::find_timing_cmd 1
      continue
    }
    puts "  [$driver getName]: [$master getName] to [$faster getName] for $name"
    lappend swapped [$driver getName]
    incr changed
  }
  if {!$changed} {
    puts "No swap mends the remaining slew misses"
    break
  }
}

# Setup paths under the floor: a cell of the path, the slowest stage first,
# takes the twin of the next lower threshold voltage, one cell a path and
# round, for at most ten rounds. A swap stands only if the path's end gains,
# no hold miss at any corner grows and the hold slack through the cell stays
# at the hold margin. Routing the repaired block again can leave a path just
# under the floor: in run R36 one path, odd_select_copy[3] to
# multiplier[0].operand_b_q[121], ended at -1.9 ps at SS after the repair.
for {set round 0} {$round < 10} {incr round} {
  set path_ends [find_timing_paths -path_delay max -slack_max $setup_floor -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
  puts "Setup round $round: [llength $path_ends] setup paths under $setup_floor ps"
  if {![llength $path_ends]} {
    break
  }
  # Names first, since a swap frees the path objects; each path's cells
  # by the delay of their stage, the slowest first
  set ends {}
  foreach path_end $path_ends {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lappend stages [list [$inst getName] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    set end_pin [sta::sta_to_db_pin [$path_end pin]]
    lappend ends [list "[[$end_pin getInst] getName]/[[$end_pin getMTerm] getName]" \
      [sta::time_sta_ui [$path_end slack]] [lsort -real -decreasing -index 1 $stages]]
  }
  set changed 0
  foreach end $ends {
    lassign $end end_pin_name end_slack stages
    lassign [timing_figures] setup_before misses_before
    foreach stage $stages {
      set inst [$block findInst [lindex $stage 0]]
      set master [$inst getMaster]
      set faster [twin $master down]
      if {$faster eq ""} continue
      $inst swapMaster $faster
      sta::find_timing_cmd 1
      lassign [timing_figures] setup_after misses_after
      set end_after [get_property [sta::find_pin $end_pin_name] slack_max]
      if {$end_after > $end_slack && $misses_after <= $misses_before
          && [slack_through $inst slack_min] >= $hold_margin} {
        puts [format "  %s: %s to %s on the path to %s (%.1f to %.1f ps)" [$inst getName] \
          [$master getName] [$faster getName] $end_pin_name $end_slack $end_after]
        lappend swapped [$inst getName]
        incr changed
        break
      }
      $inst swapMaster $master
      sta::find_timing_cmd 1
    }
  }
  if {!$changed} {
    puts "No swap mends the remaining setup paths"
    break
  }
}

# Swap one cell on each failing hold path a round, for at most ten rounds
for {set round 0} {$round < 10} {incr round} {
  set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
  puts "Threshold voltage round $round: [llength $path_ends] hold paths under $hold_margin ps"
  if {![llength $path_ends]} {
    break
  }
  # Take the names first, since a swap frees the path objects: in run R11
  # the next path's start crashed the session (signal 11)
  set ends {}
  foreach path_end $path_ends {
    set start [[[$path_end path] start_path] pin]
    set start_name [expr {[$start is_top_level_port] ? "" : [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]}]
    set end_pin [sta::sta_to_db_pin [$path_end pin]]
    lappend ends [list $start_name [[$end_pin getNet] getName] [[$end_pin getInst] getName] \
      "[[$end_pin getInst] getName]/[[$end_pin getMTerm] getName]" [sta::time_sta_ui [$path_end slack]]]
  }
  set changed 0
  set tried {}
  foreach end $ends {
    lassign $end start_name end_net_name end_inst_name end_pin_name end_slack
    set candidates {}
    if {$start_name ne ""} {
      lappend candidates [$block findInst $start_name]
    }
    set end_net [$block findNet $end_net_name]
    foreach iterm [$end_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
    set mended 0
    foreach inst $candidates {
      set master [$inst getMaster]
      set twin [twin $master up]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      sta::find_timing_cmd 1
      if {[slack_through $inst slack_max] < $setup_floor} {
        $inst swapMaster $master
        sta::find_timing_cmd 1
        continue
      }
      puts "  [$inst getName]: [$master getName] to [$twin getName]"
      lappend swapped [$inst getName]
      incr changed
      set mended 1
      break
    }
    if {$mended} continue

    # Where no cell of the data path can take a higher threshold voltage,
    # as on an input port's buffer that is RVT already, clock the capturing
    # register or memory earlier: a buffer of its branch, the leaf first,
    # takes the twin of the next lower threshold voltage, each buffer once a
    # round. The swap moves every register of the branch, so it stands only
    # if this end's hold gains, no hold miss at any corner grows and setup
    # stays above its floor. Timing is updated incrementally here, since a
    # full update for each of these trials took minutes.
    # The clock pin is CLK on the flops and clk on the memories. A memory's
    # branch is a chain of balancing buffers, so the search climbs up to
    # eight buffers: in run R18 the one hold miss left at FF (-5.0 ps) ended
    # on a memory's data input, with an RVT flop and inverter before it,
    # and the stage had tried no clock branch for it.
    set clock_pin "NULL"
    foreach clock_name {CLK clk} {
      set clock_pin [[$block findInst $end_inst_name] findITerm $clock_name]
      if {$clock_pin ne "NULL"} break
    }
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    lassign [timing_figures] setup_before misses_before
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
      set driver [net_driver_inst $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set master [$driver getMaster]
      set faster [twin $master down]
      if {$faster ne "" && ![dict exists $tried [$driver getName]]} {
        dict set tried [$driver getName] 1
        $driver swapMaster $faster
        lassign [timing_figures] setup_after misses_after
        set end_after [get_property [sta::find_pin $end_pin_name] slack_min]
        if {$end_after > $end_slack && $misses_after <= $misses_before
            && $setup_after >= min($setup_floor, $setup_before)} {
          puts [format "  %s: %s to %s, clocking %s earlier (%.1f to %.1f ps)" [$driver getName] \
            [$master getName] [$faster getName] $end_pin_name $end_slack $end_after]
          lappend swapped [$driver getName]
          incr changed
          break
        }
        $driver swapMaster $master
      }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  if {!$changed} {
    puts "No swap mends the remaining hold paths"
    break
  }
}
puts "Cells swapped to another threshold voltage: [llength $swapped]"
report_corners "After the threshold voltage swaps"
report_check_types -max_slew -max_capacitance -violators

save_stage 5_hold.odb
