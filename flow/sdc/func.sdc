# Functional mode of sched (ps, fF)

# Core clock period in ps, 1176 (850 MHz) unless set ahead of this file
# The 950 MHz grade's constraints set it first (flow/sdc/grade_950.sdc). Every
# other figure here is absolute and the same in both grades.
if {![info exists ::core_period]} {
  set ::core_period 1176
}

# Core and ring clocks
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan and test off, as the function requires
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Demand lanes
set lane_inputs [get_ports {dem_valid[*] dem_data[*]}]
set_input_delay {*}$core_clock -max 640 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 640 [get_ports {dem_ready[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {dem_ready[*]}]

# Schedule output to the crossbar configuration block
set schedule_outputs [get_ports {sch_perm[*] sch_slot[*] sch_valid}]
set_output_delay {*}$core_clock -max 470 $schedule_outputs
set_output_delay {*}$core_clock -min 0 $schedule_outputs

# Epoch pulse
set_input_delay {*}$core_clock -max 590 [get_ports epoch_pulse]
set_input_delay {*}$core_clock -min 0 [get_ports epoch_pulse]

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_clock -max 3200 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3200 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports, idle in function, at 40% of the 850 MHz period outside (470 ps),
# kept absolute in the 950 MHz grade
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 470 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 470 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 3200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# Each reset pin is asynchronous and enters a two-stage synchronizer of its
# own domain. Bound the wire to the first stage by that domain's period and
# drop the hold check, which has no meaning for an asynchronous edge.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.u_sync.stage1*/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_core_reset.u_sync.stage1*/D}]
# The ring reset pin, bound the same way by the ring period
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset.u_sync.stage1*/D}]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset.u_sync.stage1*/D}]

# Configuration crossing, ring to core
# Each crossing is bound by the period of the clock that receives it. The
# receiver acts two edges after the request reaches its first synchronizer
# stage, so a word or a request that settles within one period is safe.
# The request enters a core synchronizer.
set_max_delay $::core_period -ignore_clock_latency -to [get_pins {u_cfg_cdc.u_req_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_cfg_cdc.u_req_sync.stage1*/D}]
# The acknowledge enters a ring synchronizer
set_max_delay 8000 -ignore_clock_latency -to [get_pins {u_cfg_cdc.u_ack_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_cfg_cdc.u_ack_sync.stage1*/D}]
# The held configuration is loaded with the request and stays stable until the
# acknowledge returns, so it is bound like the request
set_max_delay $::core_period -ignore_clock_latency -from [get_cells {u_cfg_cdc.held_config*}] -to [get_pins {u_cfg_cdc.core_config*/D}]
set_false_path -hold -from [get_cells {u_cfg_cdc.held_config*}] -to [get_pins {u_cfg_cdc.core_config*/D}]

# Status crossing, core to ring
# The request enters a ring synchronizer
set_max_delay 8000 -ignore_clock_latency -to [get_pins {u_status_cdc.u_req_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_status_cdc.u_req_sync.stage1*/D}]
# The acknowledge enters a core synchronizer
set_max_delay $::core_period -ignore_clock_latency -to [get_pins {u_status_cdc.u_ack_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_status_cdc.u_ack_sync.stage1*/D}]
# The held status is stable while the request is high, bound like the request
set_max_delay 8000 -ignore_clock_latency -from [get_cells {u_status_cdc.held_status*}] -to [get_pins {u_status_cdc.ring_status*/D}]
set_false_path -hold -from [get_cells {u_status_cdc.held_status*}] -to [get_pins {u_status_cdc.ring_status*/D}]
# The core reset enters a ring synchronizer that clears the ring's status copy
set_max_delay 8000 -ignore_clock_latency -to [get_pins {u_status_cdc.u_core_rst_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_status_cdc.u_core_rst_sync.stage1*/D}]
