# Hoopoe-SFE clock tree

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/netlist.tcl
load_stage 3_stitch.odb

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Tell whether a clock net drives nothing but clock pins of registers and
# memories, and the tree builder's dummy loads, whose outputs are open
proc drives_sinks_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      return 0
    }
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set output [[signal_pin $inst OUTPUT] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

# Check that the core clock enters at the middle of the west edge
set die [$block getDieArea]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found clock_x clock_y
set offset [expr {abs($clock_y - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
puts [format "core_clk enters at %.2f um, %.2f um from the middle of the west edge" [expr {double($clock_y) / $dbu}] $offset]
if {$clock_x - [$die xMin] > $dbu || $offset > 2.0} {
  error "core_clk is not at the middle of the west edge"
}

# Take the memories and their clock gates off the clock while the tree is
# built. With a memory on it, a gate's branch would become a macro tree of its
# own; with none, the tree builder delays the bare gate to the registers' full
# latency. Both go back on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    if {![llength $lib_pin] || ![get_property [lindex $lib_pin 0] is_register_clock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "Clock pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set gate [[net_driver $net] getInst]
    if {![is_clock_gate $gate]} {
      error "Clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend memory_clocks $iterm $net $gate_clock
    $iterm disconnect
    $gate_clock disconnect
  }
}
puts "Memory clock pins and their gates taken off the clock: [expr {[llength $memory_clocks] / 3}]"

# Split every clock gate that drives more registers than the level's
# CLOCK_GATE_SINKS into gates of at most that many, each beside its
# registers. A gate over hundreds of registers sits high in the tree, about
# 200 ps before its registers, and its enable loses that time. A small
# gate's clock arrives near the leaves. Groups come from halving the
# registers by position, along the wider spread each time.
proc split_by_position {iterms groups} {
  if {$groups <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {round(double([llength $points]) * $first_groups / $groups)}]
  set first [lmap point [lrange $points 0 [expr {$first_count - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $first_count end] {lindex $point 2}]
  return [concat [split_by_position $first $first_groups] [split_by_position $second [expr {$groups - $first_groups}]]]
}

set gate_sinks $::env(CLOCK_GATE_SINKS)
if {$gate_sinks > 0} {
  set split_gates 0
  set added_gates 0
  foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $gate_sinks} continue
    set groups [split_by_position $sinks [expr {int(ceil(double([llength $sinks]) / $gate_sinks))}]]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set inst $gate
      } else {
        set name "[$gate getName]_split_$index"
        set inst [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr added_gates
      }
      set x_total 0
      set y_total 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr x_total $x
        incr y_total $y
      }
      $inst setLocation [expr {$x_total / [llength $group]}] [expr {$y_total / [llength $group]}]
      $inst setPlacementStatus PLACED
      incr index
    }
    incr split_gates
  }
  detailed_placement
  puts "Clock gates split to at most $gate_sinks registers: $split_gates gates, $added_gates gates added"
}

# Build the tree from large LVT buffers, as the first threshold voltage of
# the flow
set clock_buffer BUFx12f_ASAP7_75t_L
# A level may bound the tree's wires between buffers (CLOCK_BUFFER_DISTANCE,
# in um). Unbounded, the speed grade's tree drove seven leaf buffers of the
# north band from one buffer 90 um away over 200 um of M4 and M5 (R23): 79
# ps of wire delay at FF, 62 at SS, which do not scale with the corner as
# the other branches' cells do, so those registers were clocked 62 ps late
# at FF and 60 ps early at SS against the tree's mean, and missed hold at FF
# by up to 16.9 ps. Bounded at 60 um, the tree stage's hold at FF went from
# -15.8 to +5.7 ps (T14 against T13).
set tree_options {}
if {$::env(CLOCK_BUFFER_DISTANCE) > 0} {
  lappend tree_options -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets {*}$tree_options

# Return the input pin of the leaf buffer of the ungated tree nearest to a
# point
proc nearest_leaf_input {x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*_core_clk [$inst getName]] || ![is_buffer $inst]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [signal_pin $inst INPUT]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No leaf buffer of the tree found"
  }
  return $best
}

# Place each memory's clock gate beside the memory's clock pin, and hang it
# on the net that feeds the nearest leaf buffer, so that the memory's clock
# arrives with the registers' after the gate and a driver. A gate alone
# drives a memory's clock input slowly, so a tree buffer beside the gate
# drives it. Every buffer added here gets a net named apart from it,
# because a Verilog module cannot hold a net and an instance of one name.
foreach {iterm net gate_clock} $memory_clocks {
  $iterm connect $net
  set inst [$iterm getInst]
  set name [regsub -all {\W} [$inst getName] _]
  set gate [$gate_clock getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set memory_box [$inst getBBox]
  set side [expr {$pin_x < ([$memory_box xMin] + [$memory_box xMax]) / 2 ? -1 : 1}]
  set gate_x [expr {$pin_x + $side * 2 * $dbu}]
  set gate_y [expr {$pin_y + 2 * $dbu}]
  $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
  $gate setPlacementStatus PLACED
  set leaf_input [nearest_leaf_input $gate_x $gate_y]
  $gate_clock connect [$leaf_input getNet]
  puts [format "%s: clock gate at %.2f %.2f um on the input net of %s" [$inst getName] \
    [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] [[$leaf_input getInst] getName]]
  insert_buffer -buffer_cell $clock_buffer -load_pins [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]] \
    -location [list [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}]] \
    -buffer_name ${name}_clock_driver -net_name ${name}_clock_driven
}

# Time the built tree against the port budgets
time_built_tree

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Return a pin's latest clock arrival over the corners, in the library's time unit
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Group the clock pins of the core registers and the memories by the pin
# where their branch can be delayed alone: the input of the leaf buffer that
# drives them, or of the clock gate that drives them directly. A pin on an
# inner net of the tree is a branch of its own.
proc clock_groups {} {
  set groups {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set entry $pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && ![is_port $driver]} {
      set inst [$driver getInst]
      if {[is_clock_gate $inst]} {
        set entry [sta::find_pin "[$inst getName]/CLK"]
      } elseif {([is_buffer $inst] || [is_inverter $inst]) && [drives_sinks_only $net]} {
        set input [signal_pin $inst INPUT]
        set entry [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
      }
    }
    dict lappend groups $entry $pin
  }
  return $groups
}

# Return each branch's mean clock arrival by its entry pin
proc branch_means {} {
  set means {}
  foreach {entry pins} [clock_groups] {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin]}]
    }
    dict set means $entry [expr {$total / [llength $pins]}]
  }
  return $means
}

# Delay the early branches of the core clock toward the latest register
# branch's mean arrival less the tolerance, so that the latest branches sit
# at the top of the band rather than above it. Each round chains buffers at
# the entry of every branch that is more than the tolerance early, as many
# as the gap needs at the delay that one buffer gave that branch in the
# round before, but at least half the average, or three fifths of that at
# first. The target stays fixed.
proc balance_branches {buffer tolerance rounds} {
  global dbu
  set step 20.0
  set previous {}
  set gain_of {}
  for {set round 0} {$round <= $rounds} {incr round} {
    sta::find_timing_cmd 1
    set means [branch_means]
    if {$round == 0} {
      set register_means {}
      foreach {entry pins} [clock_groups] {
        set sink [sta::sta_to_db_pin [lindex $pins 0]]
        if {![[[$sink getInst] getMaster] isBlock]} {
          lappend register_means [dict get $means $entry]
        }
      }
      set target [expr {[tcl::mathfunc::max {*}$register_means] - $tolerance}]
    }
    set gains {}
    dict for {entry count} $previous {
      if {[dict exists $means $entry]} {
        set gain [expr {max(1.0, ([dict get $means $entry] - [dict get $before $entry]) / $count)}]
        dict set gain_of $entry $gain
        lappend gains $gain
      }
    }
    if {[llength $gains]} {
      set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
    set early [dict filter $means script {entry mean} {expr {$mean < $target - $tolerance}}]
    puts [format "Balancing round %d: %d branches, mean arrivals %.1f to %.1f for a target of %.1f, %d early, %.1f a buffer" \
      $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $target [dict size $early] $step]
    if {![dict size $early] || $round == $rounds} {
      break
    }
    set before $means
    set previous {}
    set index 0
    dict for {entry mean} $early {
      set needed [expr {($target - $tolerance / 2.0 - $mean) / $step}]
      if {[dict exists $gain_of $entry]} {
        set gain [expr {max([dict get $gain_of $entry], 0.5 * $step)}]
        set needed [expr {($target - $tolerance / 2.0 - $mean) / $gain}]
      } else {
        set needed [expr {0.6 * $needed}]
      }
      set count [expr {max(1, int($needed))}]
      lassign [[sta::sta_to_db_pin $entry] getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set buffer_index 0} {$buffer_index < $count} {incr buffer_index} {
        set name clock_balance_${round}_${index}_$buffer_index
        insert_buffer -buffer_cell $buffer -load_pins [list $entry] -location $location \
          -buffer_name $name -net_name ${name}_net
      }
      dict set previous $entry $count
      incr index
    }
    estimate_parasitics -placement
  }
  if {$rounds == 0} {
    return
  }

  # Take the last buffer off each branch that ended late by more than the
  # tolerance, where that brings it nearer the target. A chain overshoots
  # when its buffers gain more than the round before measured.
  set removed {}
  dict for {entry mean} $means {
    set gain [expr {[dict exists $gain_of $entry] ? [dict get $gain_of $entry] : $step}]
    if {$mean <= $target + $tolerance || abs($mean - $gain - $target) >= $mean - $target} continue
    set driver [net_driver [[sta::sta_to_db_pin $entry] getNet]]
    if {$driver eq "" || [is_port $driver]} continue
    set inst [$driver getInst]
    if {[string match clock_balance_* [$inst getName]] && [is_buffer $inst]} {
      lappend removed [$inst getName]
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
    estimate_parasitics -placement
  }
  sta::find_timing_cmd 1
  set means [branch_means]
  puts [format "Balancing trimmed %d late branches: mean arrivals %.1f to %.1f for a target of %.1f" \
    [llength $removed] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
}

# Return the latest register branch's entry pin and mean arrival
proc latest_register_branch {} {
  set latest ""
  set latest_mean -1e9
  dict for {entry mean} [branch_means] {
    if {[[[[sta::sta_to_db_pin $entry] getInst] getMaster] isBlock]} continue
    if {$mean > $latest_mean} {
      set latest $entry
      set latest_mean $mean
    }
  }
  return [list $latest $latest_mean]
}

# Return the tree builder's delay buffers that drive a single load on the
# way from a pin back to the clock port
proc delay_buffers_above {pin} {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return $found
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
      lappend found [$inst getName]
    }
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[signal_pin $inst INPUT] getNet]
    } else {
      return $found
    }
  }
}

# The tree builder delays the ungated registers' tree by a chain of buffers
# to meet the gated trees' latency, and in run R12 that chain left six of its
# leaves 10 ps later than any gated branch, so that they set the balancing
# target. Take buffers off such a chain while the latest branch hangs below
# one and each removal brings the latest arrival down.
report_corners "After the tree"
sta::find_timing_cmd 1
lassign [latest_register_branch] latest latest_mean
for {set removal 0} {$removal < 4} {incr removal} {
  set chain [delay_buffers_above $latest]
  if {![llength $chain]} break
  remove_buffers [lindex $chain 0]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  lassign [latest_register_branch] next next_mean
  puts [format "Removed delay buffer %s above %s: latest register branch %.1f, was %.1f" \
    [lindex $chain 0] [get_full_name $latest] $next_mean $latest_mean]
  if {$next_mean > $latest_mean - 1.0} break
  set latest $next
  set latest_mean $next_mean
}

balance_branches BUFx4_ASAP7_75t_L 10 6
detailed_placement
estimate_parasitics -placement

# Order the scan chains by the built tree
source $::env(PROJECT_DIR)/flow/scan_order.tcl
estimate_parasitics -placement

# Balancing moved the mean arrival, so the port budgets are read again
read_sdc $::env(SDC_FILE)

# Repair setup, then hold at both corners, with margins in the library's
# unit (ps). A scan hop's margin is the worst drift of hold from global
# route to extraction that run R12 showed on hops of its kind with under
# 25 ps of slack: 3.9 ps between flops on one clock net and 15.1 ps across
# clock nets. Functional paths take the repair stage's margin here, since
# the route stage repairs hold again at 15 ps on global route parasitics.
set scan_same_margin 4
set scan_cross_margin 15
set hold_margin 8
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -verbose
delay_scan_inputs BUFx2_ASAP7_75t_R $scan_same_margin $scan_cross_margin 4 scan_hold placement
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the repairs
detailed_placement

# Mirror cells in a session of its own and copy the orientations back.
# optimize_mirroring visits cells in an order set by object addresses, which
# the threaded steps before it leave different in every run, whereas a fresh
# session reads the database into the same layout every time.
set mirror_dir $::env(OBJECTS_DIR)/mirroring
file mkdir $mirror_dir
write_db $mirror_dir/placed.odb
set script [open $mirror_dir/mirror.tcl w]
puts $script [string map [list @DIR@ $mirror_dir] {
read_db @DIR@/placed.odb
optimize_mirroring
set orients [open @DIR@/orients.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $orients [list [$inst getName] [$inst getOrient]]
}
close $orients
}]
close $script
exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 $mirror_dir/mirror.tcl >@stdout 2>@stderr

# Copy the orientations back
set orients [open $mirror_dir/orients.txt]
set mirrored 0
while {[gets $orients line] >= 0} {
  lassign $line name orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Mirroring session returned an unknown instance $name"
  }
  if {[$inst getOrient] ne $orient} {
    $inst setLocationOrient $orient
    incr mirrored
  }
}
close $orients
puts "Orientations copied back from the mirroring session: $mirrored instances"
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack at each corner
balance_branches BUFx4_ASAP7_75t_L 10 0
report_corners "After the tree and its repair"
report_port_spread "After the tree and its repair" core_clk [expr {0.05 * [get_property [get_clocks core_clk] period]}]
report_design_area

save_stage 4_cts.odb
