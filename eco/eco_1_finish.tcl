# ECO 1 database of sched

source flow/scripts/libraries.tcl
set build build/eco_1
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
file mkdir $build/final $build/reports

# Read the spliced layout
read_def $build/eco_1_spliced.def
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/routing.tcl
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, layout and netlist before extraction
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/final/6_final.v

# Extract the wires and report the timing
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
extract_routed $build/final/6_final.spef
report_stage_timing eco_1
