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
    lappend ends [list $start_name [[[sta::sta_to_db_pin [$path_end pin]] getNet] getName]]
  }
  set changed 0
  foreach end $ends {
    lassign $end start_name end_net_name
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
      break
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
