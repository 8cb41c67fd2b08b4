# Timing ECO of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_db $build/5_route.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/routing.tcl
file mkdir $build/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Time the extracted wires
# The constraints are read after the extraction, so that the port budgets
# count from the mean clock arrival over the routed tree, as sign-off does.
extract_routed $build/reports/5_eco_start.spef
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc

# Time the reset pins' hold as scan shift does
# In shift the resets act straight from their pins through the synchronizer
# bypass, so their hold counts there, while function mode waives it.
foreach {port stage} {rst_n u_core_reset.u_sync.stage1*/D ring_rst_n u_ring_reset.u_sync.stage1*/D} {
  unset_path_exceptions -hold -from [get_ports $port] -to [get_pins $stage]
}
report_stage_timing eco_start
set block [ord::get_db_block]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup}] [expr {1e12 * $hold}] $electrical]

if {$setup < 0 || $hold < 0 || $electrical > 0} {
  # Note each cell's master and place, to find the nets that the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Repair on the extracted parasitics, then legalize the new and resized cells
  global_route -start_incremental

  # Repair slew with a 20% margin
  # At no margin the repair found 10 of the 26 slew violations on the
  # extracted wires, on long nets driven by INVx1, hold buffers and scan
  # flops, and 8 pins stayed up to 16% over the limit.
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 15

  # Repair slew again on the hold buffers' nets
  set_dont_use {HB*xp67_ASAP7_75t_*}
  repair_design -slew_margin 20

  # Legalize only the new and resized cells
  # Locking the others keeps their wires valid, so fewer nets are rerouted.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Count the nets on a new, moved or resized cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "ECO: [dict size $touched] nets on changed cells"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_eco_congestion.rpt

  # Drop every signal wire and route again on the renewed guides
  # Routed over the old wires, the detailed router counted a million false
  # violations in its first pass and did not converge.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_details $build/reports/5_eco_drc.rpt
  global_connect

  # Save the routed database before extracting it
  # extract_parasitics drops the router's patches, and a database written
  # after it breaks corner spacing and via enclosure on M2 to M5.
  write_db $build/5_2_eco.odb
  extract_routed $build/reports/5_eco_end.spef
  report_stage_timing eco_end
} else {
  file copy -force $build/5_route.odb $build/5_2_eco.odb
}
