# Hoopoe-SFE routing

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/extracted.tcl
load_stage 4_cts.odb

# Estimate wires with the layer values fitted to extraction, so that the
# repair at global routing sees what extraction will see
source $::env(PROJECT_DIR)/flow/rc.tcl

# Time the built tree against the port budgets
time_built_tree

# Route signals on M2 to M7 and clocks from M4. M2 and M3 carry most of the
# pin access, so they keep more spare tracks than the upper layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Space the long wires of the units in SPACED_NETS one track clear of their
# neighbours. In run R21 the twiddle unit's increment mux outputs, read
# select and basis write data crossed the channel between the basis
# memories and its registers as one bundle on M5 and M7, where 65% to 83% of
# their capacitance was coupling and each wire read 18% to 37% over the
# layer values of flow/rc.tcl. The estimate does not see the rule, so it
# reads these nets high, and the repair below sizes their drivers for the
# worst case.
proc space_long_nets {pattern span} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule bundle_spacing]
  set limit [expr {$span * [$block getDbUnitsPerMicron]}]
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    if {![string match $pattern [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} continue
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height < $limit} continue
    $net setNonDefaultRule $rule
    incr spaced
  }
  puts "Spaced nets of $pattern from $span um: $spaced"
  return $spaced
}
set spaced_nets $::env(SPACED_NETS)
if {$spaced_nets ne ""} {
  create_ndr -name bundle_spacing -spacing *2
  if {![space_long_nets $spaced_nets 50]} {
    error "No long nets of $spaced_nets to space, so the hierarchy names have changed"
  }
}

# Keep signal wires 25 nm off the tips of the supply pads on M3
# (flow/supply_tips.tcl)
source $::env(PROJECT_DIR)/flow/pdn_cuts.tcl
source $::env(PROJECT_DIR)/flow/supply_tips.tcl
if {![keep_routing_off_supply_tips M3 25]} {
  error "No supply shape on M3: the grid has changed"
}

# Keep V1 and V2 cuts 27 nm apart corner to corner (flow/cut_corners.tcl)
source $::env(PROJECT_DIR)/flow/cut_corners.tcl
space_cut_corners {V1 V2} 27

# Route globally
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# Time with global route parasitics
estimate_parasitics -global_routing
report_corners "After global routing"

# Repair slew and capacitance on the routed wires
repair_design
global_route -start_incremental
detailed_placement
if {$spaced_nets ne ""} {
  space_long_nets $spaced_nets 50
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# Repair the worst setup paths, then hold (ps). The tree stage repaired
# setup at every endpoint, and a second pass over all of them here took
# over half an hour for little gain. In run R12, hold at register inputs
# with under 25 ps of slack here fell by at most 9.5 ps from this estimate
# to extraction, so they take a 10 ps margin. Memory inputs fell by up to
# 23.3 ps, more than any margin here covers, and the repair stage mends
# them on the extracted wires. Scan hops keep the tree stage's margins.
set hold_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 0 -verbose
delay_scan_inputs BUFx2_ASAP7_75t_R 4 15 4 route_scan_hold global_routing
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
if {$spaced_nets ne ""} {
  space_long_nets $spaced_nets 50
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corners "After repair at global routing"

# Repair antennas where the technology states rules
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antennas_global_route.log]
if {$antennas} {
  repair_antennas -iterations 5
  check_placement -verbose
}
write_guides $::env(RESULTS_DIR)/route.guide
save_stage 5_1_grt.odb

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/antennas_detailed_route.log

# Count the router's remaining violations
set violations [count_route_violations $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "Detailed routing violations: $violations"
report_design_area

save_stage 5_route.odb

# Extract the routed wires for the repair stage, after the database is
# saved, and time them
read_extracted $::env(RESULTS_DIR)/5_route.spef
report_corners "After detailed routing, extracted"
