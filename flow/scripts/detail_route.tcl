# Detailed route of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_db $build/5_1_grt.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/routing.tcl
file mkdir $build/reports

set_routing_layers -signal M2-M7 -clock M5-M7
route_details $build/reports/5_route_drc.rpt
check_antennas -report_file $build/reports/5_route_antennas.rpt
write_db $build/5_route.odb

# Report timing on the extracted wires
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
extract_routed $build/reports/5_route.spef
report_stage_timing route
report_design_area
