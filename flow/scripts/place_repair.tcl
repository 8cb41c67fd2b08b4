# Timing repair of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_db $build/3_1_place_gp.odb
source $platform/setRC.tcl
source flow/scripts/spares.tcl

set block [ord::get_db_block]
file mkdir $build/reports

# Add the spare cells before any repair
# A pitch of 15 um gives 79 clusters of ten cells, 1.5% of the standard cells.
insert_spares $block 15.0

# Bar the platform's cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route signals on M2 to M7 and clocks from M4
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the constraints and estimate the wires as global placement left them
read_sdc flow/sdc/flow.sdc
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize
# A net left here near the limit is repaired again only on its global route,
# at 25%. place6855 (BUFx2, about 160 um of wire) left here at no margin and
# ended 0.8% over the slew limit after detailed routing in run rel_1_1.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement

# Assign cell flavours by slack
# Only the 950 MHz grade sets FLAVOUR_WINDOW_PS. A cell in the cone of an
# engine's free-mask or entry registers whose slack at SS is under the window
# goes to SLVT, any other cell under the window to LVT, and an SLVT cell with
# more slack to LVT, so that SLVT stays on the pick and free-mask logic. All
# slacks are taken before the first swap.
if {[info exists ::env(FLAVOUR_WINDOW_PS)]} {
  set window $::env(FLAVOUR_WINDOW_PS)
  set cone {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_chain\.g_engine\\?\[\d\\?\]\.u_engine\.(free|g_entry)} [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend nets [$data getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $cone [$driver getName]] || [$driver isBlock]} continue
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$driver getMaster] getName]]} continue
      dict set cone [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  estimate_parasitics -placement
  set swaps {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem flavour]} continue
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $stem]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set slack [get_property [[sta::find_instance [$inst getName]] find_pin [[$output getMTerm] getName]] slack_max]
    if {$slack eq ""} continue
    if {$slack < $window} {
      set target [expr {[dict exists $cone [$inst getName]] ? "SL" : "L"}]
    } elseif {$flavour eq "SL"} {
      set target L
    } else {
      continue
    }
    if {$target ne $flavour} {
      lappend swaps $inst [[ord::get_db] findMaster $stem$target]
    }
  }
  set counts {}
  foreach {inst master} $swaps {
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    dict incr counts [regsub {^.*_} [$master getName] {}]
  }
  puts "Flavours: [dict size $cone] cells in the engines' pick and free-mask cones, swaps to each flavour $counts"
}

# Repair setup, then hold with room for the clock tree and the block's edges
# The delay cells, barred by the platform, serve hold repair with fewer cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement

# Connect the new cells to the supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_place.odb

# Report timing at both corners
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/3_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $build/reports/3_hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 20 -digits 1 > $build/reports/3_hold_slow.rpt
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "Timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Report the area and the share of each threshold voltage
report_design_area
set dbu [$block getDbUnitsPerMicron]
set cells {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr cells $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set total [tcl::mathop::+ {*}[dict values $cells]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
foreach vt {L R SL} {
  puts [format "Threshold %sVT: %d cells (%.1f%%), %.0f um2 (%.1f%%)" $vt [dict get $cells $vt] \
    [expr {100.0 * [dict get $cells $vt] / $total}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
