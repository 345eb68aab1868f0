# Hoopoe-SFE repair of the routed database (ECO)
#
# Times the routed wires as extracted, repairs slew, capacitance, setup and
# hold on them, and routes the block again in detail from the same guides,
# with new guides only for the nets that the repair changed. Every signal
# wire is destroyed first. Routes that kept the other nets' wires were
# tried and came out neither clean nor faster (runs/eco_incremental.rst).

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/extracted.tcl
source $::env(PROJECT_DIR)/flow/netlist.tcl

# Load the typical corner too, so that hold is repaired where sign-off
# times it. In run R4 hold at TT was +0.8 ps before this repair, with only
# the slow and fast corners loaded.
set ::env(CORNERS) "slow fast typical"
load_stage 5_route.odb
source $::env(PROJECT_DIR)/flow/rc.tcl

set block [ord::get_db_block]

# Margins of the repair (slew in percent of the limit, time in ps). The
# nets that the repair changes are timed on the global route estimate until
# they are routed. Against R4's and R6's extraction that estimate was
# optimistic by at most 40.2 ps of setup on every worst path outside one
# coupled bundle (runs/correlation.rst), so setup keeps that margin. In run
# R5, with a setup margin of 10 ps, setup went from +10.9 ps after the
# repair to -8.6 ps after routing again. Routing again also lengthens some
# nets: in run R10 the wire capacitance of 7,134 nets over 5 fF grew by up
# to 1.65 times (net175, a ring input crossing the memory row, from 17.1 fF
# and 242 ps at its loads to 27.6 fF and 391 ps), so slew is repaired to
# 1 / 1.65 of the limit.
set slew_margin 40
set setup_margin 40
set hold_margin 8

# Time the routed wires at each corner as the route stage extracted them,
# since extraction here would drop the router's patches from the wires that
# are kept. The estimate from global routing comes first, so that the
# resizer has an estimate for the nets that it changes; the extracted
# values then replace it. Without it
# the resizer warned 'no estimated parasitics. Using wire load models'
# (EST-0027) and timed the nets it changed by wire load models: in run R6 a
# path repaired to +29.7 ps came out at -14.4 ps after routing.
estimate_parasitics -global_routing
read_parasitics $::env(RESULTS_DIR)/5_route.spef

# Each instance's master and place, to find what the repair touches
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

report_corners "Before the repair, extracted"
report_port_spread "Before the repair, extracted" core_clk [expr {0.05 * [get_property [get_clocks core_clk] period]}]
report_check_types -max_slew -max_capacitance -violators

# Repair on the extracted wires, with new and resized cells free to move and
# every other cell held in place
set before [snapshot]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_corners "After the repair, before routing"

# Count the nets whose pins changed or moved
set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "Cells added: $added; cells resized or moved: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# Destroy every signal wire and route in detail from the guides
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "Destroyed the wires of $destroyed nets; $unguided nets with two or more pins have no guides"
if {$unguided} {
  error "$unguided nets would stay unrouted"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/antennas_eco.log

set violations [count_route_violations $::env(REPORTS_DIR)/5_eco_drc.rpt]
puts "Detailed routing violations after the repair: $violations"
report_design_area
save_stage 5_eco.odb

# Time the routed repair as extracted
read_extracted $::env(RESULTS_DIR)/5_eco.spef
report_corners "After the repair and routing, extracted"
report_port_spread "After the repair and routing, extracted" core_clk [expr {0.05 * [get_property [get_clocks core_clk] period]}]
