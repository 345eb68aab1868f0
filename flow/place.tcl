# Hoopoe-SFE placement repair and legalization

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 3_1_global_place.odb

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -verbose

# Legalize
detailed_placement
estimate_parasitics -placement
puts "After design repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup. The threshold voltage swaps ignore set_dont_use and would add
# SLVT cells, so they are skipped and the SLVT share stays as synthesized.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_vt_swap -skip_crit_vt_swap -verbose

# Legalize again
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "After timing repair"
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_place.odb
