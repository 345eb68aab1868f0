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
