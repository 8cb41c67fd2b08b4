# Global route of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_db $build/4_cts.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/hold_branches.tcl
file mkdir $build/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc

# Route signals on M2 to M7 and clocks on M5 to M7, never on M8 and M9
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route the clock nets alone and keep their parasitics
# Routed with the signal nets, the clock nets take detours around congestion,
# and in run rel_1_1 the repair below then timed a tree with 121 ps of skew at
# SS and added 1,489 hold buffers. The detailed router gets the clock nets'
# own routes (clock_guides.tcl), which gave 62 ps. Every estimate below takes
# the clock nets' parasitics from these routes, so that the repair sees that
# tree.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  $net setSpecial
  lappend held $net
}
global_route -congestion_iterations 50
foreach net $held {
  $net clearSpecial
}
estimate_parasitics -global_routing -spef_file $build/reports/5_1_clock_routes.spef
report_clock_tree $build/reports/5_1_clock_tree_alone.rpt

# Estimate every net, with the clock nets' parasitics from their own routes
# read_spef drops every parasitic that it does not read, so the clock nets'
# sections take the place of their own in a SPEF of the whole estimate.
proc estimate_with_clock_routes {build} {
  set python python3
  if {[info exists ::env(PYTHON_EXE)]} {
    set python $::env(PYTHON_EXE)
  }
  estimate_parasitics -global_routing -spef_file $build/reports/5_1_estimate.spef
  foreach corner {slow fast} {
    puts [exec $python flow/scripts/merge_spef.py $build/reports/5_1_estimate_$corner.spef \
      $build/reports/5_1_clock_routes_$corner.spef $build/reports/5_1_merged_$corner.spef]
    read_spef -corner $corner $build/reports/5_1_merged_$corner.spef
  }
}

# Route and stop on any overflow
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_congestion.rpt -verbose
estimate_with_clock_routes $build
report_stage_timing global_route

# Repair what the routed wires break, then legalize and reroute the changed nets
# The margins cover the step from this estimate to the extracted wires,
# measured on run rel_1_1 (runs/correlation_rel_1_1.rst). Setup lost up to
# 25.1 ps over the worst 200 endpoints, most of it in the clock at the macro
# pins. Slew rose by up to 25.1% of the limit where the route moved a net
# from M5 to M3 (place6855, 242.5 to 322.7 ps), and wire capacitance by 24.4%
# at the 95th percentile. Hold came out better than estimated, and keeps the
# 15 ps that the clock stage uses. Rounds go on until setup has half its
# margin and hold 5 ps.
set setup_margin 25
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 25
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 15
  move_hold_off_critical 50 15
  set_dont_use {HB*xp67_ASAP7_75t_*}
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
  estimate_with_clock_routes $build
  report_stage_timing global_route_round_$round
  if {[sta::worst_slack_cmd min] >= 5e-12 && [sta::worst_slack_cmd max] >= 0.5e-12 * $setup_margin} break
}
check_placement

# Size the hold buffers down to what hold needs
# Only the 950 MHz grade sets HOLD_SIZING_MARGIN_PS.
if {[info exists ::env(HOLD_SIZING_MARGIN_PS)]} {
  size_hold_cells $::env(HOLD_SIZING_MARGIN_PS)
  estimate_with_clock_routes $build
  report_stage_timing global_route_hold_sized
}

# Protect gates from long wires
# The kit has no antenna rules today, so this is expected to find nothing.
repair_antennas
global_connect

write_db $build/5_1_grt.odb

estimate_with_clock_routes $build
report_stage_timing global_route_repaired
report_clock_tree $build/reports/5_1_clock_tree.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/5_1_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $build/reports/5_1_hold_fast.rpt
report_design_area
