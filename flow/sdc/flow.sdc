# Implementation constraints of sched (ps, fF)

# Take a grade's core period from the flow's environment
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set ::core_period $::env(CORE_PERIOD_PS)
}
source flow/sdc/func.sdc

# Free the test pins so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Test pins
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_pins
set_input_delay {*}$core_clock -min 0 $test_pins
# The tester changes scan_en and test_mode only between shift cycles of 10 ns,
# more than eight core periods, so time them over eight capture edges. The
# hold multiple counts capture edges too, or ring registers get 48 ns of hold.
set_multicycle_path 8 -setup -from $test_pins
set_multicycle_path 7 -hold -end -from $test_pins

# Time the reset pins' hold as scan shift does
# In shift the resets act straight from their pins through the synchronizer
# bypass, so their hold counts there, while function mode waives it. Every
# stage's repair then sees these paths.
foreach {reset_port first_stage} {rst_n u_core_reset.u_sync.stage1*/D ring_rst_n u_ring_reset.u_sync.stage1*/D} {
  unset_path_exceptions -hold -from [get_ports $reset_port] -to [get_pins $first_stage]
}
