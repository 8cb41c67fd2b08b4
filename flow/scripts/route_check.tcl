# Routed timing check of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set stage 5_3_eco
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set sdc flow/sdc/flow.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set report_file $build/reports/5_4_route_check.rpt
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}
foreach path [list $build/$stage.odb $build/reports/$stage.spef $sdc] {
  if {![file exists $path]} {
    error "route check: no file $path"
  }
}
file delete -force $report_file

# Time the last route on its own extracted wires
# This database goes to sign-off as it is, so it must meet setup, hold, slew
# and capacitance here. The ECO rounds repaired on the wires of the route
# before, and this stage is the only one that sees the wires they left.
read_db $build/$stage.odb
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/$stage.spef
}
set ::clock_tree_built 1
read_sdc $sdc
report_parasitic_annotation

# Collect the figures
set figures {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  dict set figures setup_$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  dict set figures hold_$corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]
}
dict set figures slew [sta::max_slew_violation_count]
dict set figures capacitance [sta::max_capacitance_violation_count]

# Find the slowest clock pin transition
set clock_slew 0.0
set clock_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_pin [get_full_name $pin]
  }
}

# Write the figures, then judge them
set misses {}
set lines {}
foreach corner {slow fast} {
  set setup [dict get $figures setup_$corner]
  set hold [dict get $figures hold_$corner]
  lappend lines [format "%-5s setup WNS %8.1f ps   hold WNS %8.1f ps" $corner $setup $hold]
  if {$setup < 0} {
    lappend misses [format "setup %.1f ps at %s" $setup $corner]
  }
  if {$hold < 0} {
    lappend misses [format "hold %.1f ps at %s" $hold $corner]
  }
}
foreach kind {slew capacitance} {
  set count [dict get $figures $kind]
  lappend lines [format "%-11s violations %d" $kind $count]
  if {$count > 0} {
    lappend misses "$count $kind violations"
  }
}
lappend lines [format "clock pin slew %.1f ps at %s (limit 60 ps)" $clock_slew $clock_pin]
if {$clock_slew > 60.0} {
  lappend misses [format "clock pin slew %.1f ps" $clock_slew]
}
lappend lines [expr {[llength $misses] == 0 ? "route check: PASS" : "route check: FAIL, [join $misses {, }]"}]
puts [join $lines \n]
report_check_types -max_slew -max_capacitance -violators
report_checks -corner slow -path_delay max -digits 1
report_checks -corner fast -path_delay min -digits 1
if {[llength $misses] > 0} {
  error "route check: $stage misses [join $misses {, }]"
}
set channel [open $report_file.new w]
puts $channel "# Written by flow/scripts/route_check.tcl on $stage.odb and reports/$stage.spef"
puts $channel [join $lines \n]
close $channel
file rename -force $report_file.new $report_file
