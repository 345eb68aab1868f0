# Hoopoe-SFE fill and final views

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/extracted.tcl
load_stage 5_tips.odb

set block [ord::get_db_block]

# Fill every free site with plain fillers. Decap cells placed after routing
# can break spacing to the wires, so they are left out.
set fillers {}
foreach name $::env(FILL_CELLS) {
  if {[string match FILLER* $name]} {
    lappend fillers $name
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the final database, layout and netlist before extraction, which
# drops the router's patches
save_stage 6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v
puts "Wrote 6_final.def and 6_final.v without [llength $physical] physical-only cells"

# Extract parasitics, read them at each corner, and time the built tree
# against the port budgets
read_extracted $::env(RESULTS_DIR)/6_final.spef

# Report slack at each corner and the worst paths
report_corners "Final timing with extracted parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1

# Report the electrical limits, area and power
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
report_power -scene slow

# Analyze the static drop. The platform gives M8 and M9 no resistance, so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net voltage} [list VDD $::env(WC_VOLTAGE) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {[catch {analyze_power_grid -net $net -corner slow -error_file $::env(REPORTS_DIR)/ir_$net.rpt} message]} {
    puts "Static drop analysis of $net failed: $message"
  }
}
