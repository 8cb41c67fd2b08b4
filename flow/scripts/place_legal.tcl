# Legalized global placement of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_db $build/3_1_place_gp.odb

# Legalize the cells where global placement left them
detailed_placement
check_placement

write_db $build/3_1_place_legal.odb
