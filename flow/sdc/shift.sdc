# Scan shift mode of sched (ps, fF)

# Both clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the block in scan shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing models are written without a driver on the clock ports, which
# would otherwise count into every arc of the model.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have only a typical view, so their spread is doubled
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Tester timing, 40% of the shift period on every port
# The resets act straight from their pins here, through the synchronizer bypass.
set core_inputs [get_ports {rst_n dem_valid[*] dem_data[*] epoch_pulse
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {dem_ready[*] sch_perm[*] sch_slot[*] sch_valid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid scan_in[8]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[8]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Crossings
# The two clocks stay asynchronous in shift. Each synchronizer input and each
# bundled word is bound by the receiving period, without hold, as in function.
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_cfg_cdc.u_req_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_cfg_cdc.u_req_sync.stage1*/D}]
# Configuration acknowledge into the ring synchronizer
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_cfg_cdc.u_ack_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_cfg_cdc.u_ack_sync.stage1*/D}]
# Held configuration into the core copy
set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_cfg_cdc.held_config*}] -to [get_pins {u_cfg_cdc.core_config*/D}]
set_false_path -hold -from [get_cells {u_cfg_cdc.held_config*}] -to [get_pins {u_cfg_cdc.core_config*/D}]
# Status request into the ring synchronizer
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_status_cdc.u_req_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_status_cdc.u_req_sync.stage1*/D}]
# Status acknowledge into the core synchronizer
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_status_cdc.u_ack_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_status_cdc.u_ack_sync.stage1*/D}]
# Held status into the ring copy
set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_status_cdc.held_status*}] -to [get_pins {u_status_cdc.ring_status*/D}]
set_false_path -hold -from [get_cells {u_status_cdc.held_status*}] -to [get_pins {u_status_cdc.ring_status*/D}]
# Core reset, from the rst_n pin through the bypass, into the ring synchronizer
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_status_cdc.u_core_rst_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_status_cdc.u_core_rst_sync.stage1*/D}]
