# Routed timing check, bad case

# Take 400 ps of the core period as setup uncertainty, so that setup fails
source flow/sdc/flow.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
