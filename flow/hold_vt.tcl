# Hoopoe-SFE hold repair by threshold voltage on the routed database
#
# Mends hold misses that routing again after the repair stage left, with no
# change to the wires: each failing path's launching register, or else the
# cell that drives its endpoint, takes the twin of the next higher
# threshold voltage (SLVT to LVT to RVT). The twins share their layout, so
# the routed wires and their extraction stay valid, and the timing here is
# the sign-off's. A swap that would cost a setup miss is taken back.

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/extracted.tcl

set ::env(CORNERS) "slow fast typical"
load_stage 5_eco.odb
read_parasitics $::env(RESULTS_DIR)/5_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Margins in ps. Nothing is estimated here, so the margins only cover the
# rounding between this timing and the sign-off's.
set hold_margin 3
set setup_floor 3

# Return the master of the next higher threshold voltage, or nothing
proc slower_twin {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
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

# Return the worst setup slack through an instance's outputs, in ps
proc setup_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

report_corners "Before the threshold voltage swaps"

# Swap one cell on each failing hold path a round, for at most ten rounds
set swapped {}
for {set round 0} {$round < 10} {incr round} {
  set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1]
  puts "Threshold voltage round $round: [llength $path_ends] hold paths under $hold_margin ps"
  if {![llength $path_ends]} {
    break
  }
  set changed 0
  foreach path_end $path_ends {
    set start [[[$path_end path] start_path] pin]
    set candidates {}
    if {![$start is_top_level_port]} {
      lappend candidates [sta::sta_to_db_inst [get_cells -of_objects $start]]
    }
    set end_net [[sta::sta_to_db_pin [$path_end pin]] getNet]
    foreach iterm [$end_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
    foreach inst $candidates {
      set master [$inst getMaster]
      set twin [slower_twin $master]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      sta::find_timing_cmd 1
      if {[setup_through $inst] < $setup_floor} {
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
puts "Cells swapped to a higher threshold voltage: [llength $swapped]"
report_corners "After the threshold voltage swaps"

save_stage 5_hold.odb
