# ECO 2 timing check of sched

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
foreach path [list $database $parasitics flow/sdc/$mode.sdc] {
  if {![file exists $path]} {
    error "ECO check: no file $path"
  }
}
file delete -force $report_file

# Read the views at every corner
# The flow's stages time the slow and fast corners only, and this check adds
# the typical one that sign-off also times.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
suppress_message STA 1212
define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Time the database on its own extracted wires
read_db $database
foreach corner {slow typical fast} {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
report_parasitic_annotation

# Collect the worst slack of each clock domain at each corner
set lines {}
set misses {}
foreach corner {slow typical fast} {
  foreach clock {clk ring_clk} {
    set figures {}
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 1]
      if {[llength $paths] == 0} {
        error "ECO check: no $kind path to $clock at $corner"
      }
      set slack [expr {1e12 * [[lindex $paths 0] slack]}]
      lappend figures $slack
      if {$slack < 0} {
        lappend misses [format "%s %s %.1f ps at %s" $clock $kind $slack $corner]
      }
    }
    lappend lines [format "%-4s %-7s %-8s setup %8.1f ps   hold %8.1f ps" $mode $corner $clock {*}$figures]
  }
}

# Collect the worst slack of the paths through the change's nets
set changed [get_nets -quiet eco2_*]
if {[llength $changed] != 22} {
  error "ECO check: [llength $changed] nets of the change found, not 22"
}
foreach corner {slow typical fast} {
  set figures {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $changed -group_path_count 1]
    lappend figures [expr {[llength $paths] ? 1e12 * [[lindex $paths 0] slack] : "none"}]
  }
  lappend lines [format "%-4s %-7s changed paths setup %8.1f ps   hold %8.1f ps" $mode $corner {*}$figures]
}

# Count slew and capacitance violations
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
lappend lines [format "%-4s slew violations %d, capacitance violations %d" $mode $slew $capacitance]
if {$slew > 0} {
  lappend misses "$slew slew violations"
}
if {$capacitance > 0} {
  lappend misses "$capacitance capacitance violations"
}

# Write the figures, then judge them
lappend lines [expr {[llength $misses] == 0 ? "ECO check $mode: PASS" : "ECO check $mode: FAIL, [join $misses {, }]"}]
puts [join $lines \n]
report_check_types -max_slew -max_capacitance -violators
if {[llength $misses] > 0} {
  report_checks -corner slow -path_delay max -digits 1
  report_checks -corner fast -path_delay min -digits 1
  error "ECO check: $database misses [join $misses {, }] in $mode"
}
set channel [open $report_file.new w]
puts $channel "# Written by eco/eco_2_check.tcl on [file tail $database] and [file tail $parasitics]"
puts $channel [join $lines \n]
close $channel
file rename -force $report_file.new $report_file
