# Hoopoe-SFE functional mode

# Core clock
# The period in ps is the level's (flow/config.mk for the flow, the level's
# sign-off configuration for sign-off)
if {![info exists ::env(SFE_CORE_PERIOD_PS)]} {
  error "SFE_CORE_PERIOD_PS, the level's core period, is not set"
}
create_clock -name core_clk -period $::env(SFE_CORE_PERIOD_PS) [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set core_period [get_property [get_clocks core_clk] period]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
set ring_period [get_property [get_clocks ring_clk] period]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Reference points for the port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West interface
set west_inputs [get_ports {west_valid west_data[*]}]
set_input_delay {*}$core_outside -max 375 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set west_outputs [get_ports {west_credit west_link_up}]
set_output_delay {*}$core_outside -max 375 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East interface
set east_inputs [get_ports {east_wb_credit east_leaf_credit}]
set_input_delay {*}$core_outside -max 420 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set east_outputs [get_ports {east_wb_valid east_wb_data[*] east_leaf_valid east_leaf_data[*] east_leaf_tag[*] east_link_up}]
set_output_delay {*}$core_outside -max 420 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North interface
set north_inputs [get_ports {north_poly_ready north_chal_valid north_chal_data[*]}]
set_input_delay {*}$core_outside -max 515 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set north_outputs [get_ports {north_poly_valid north_poly_data[*] north_chal_ready north_link_up}]
set_output_delay {*}$core_outside -max 515 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# Ring interface
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports of the core chains
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan ports of the ring chain
set ring_scan_inputs [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set ring_scan_outputs [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Scan enable is low in operation; the shift mode holds it high and times the shift paths.
# The flow sets SFE_SCAN_EN_FREE and leaves it free, so that its repair also sees the scan
# inputs' hold paths, which are the shift mode's. Both sign-off modes hold scan_en by case
# analysis and so never time a path from it; the flow's false path from it matches that.
if {![info exists ::env(SFE_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# Resets
# Both resets are asynchronous at their ports, so they carry no port budget.
# Each is bounded inside the block by its maximum delay below.

# The core reset is asynchronous and enters through a two-flop synchronizer, so it is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# The core reset's synchronizer settles a metastable first stage, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset is asynchronous and enters through a two-flop synchronizer, so it is bounded to one ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# The ring reset's synchronizer settles a metastable first stage, so no hold check applies.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossings end in two-flop synchronizers or in data held steady while a request is open, so they are bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# Ring to core crossings have no common clock edge, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring crossings end in two-flop synchronizers or in a status snapshot held steady until acknowledged, so they are bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# Core to ring crossings have no common clock edge, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
