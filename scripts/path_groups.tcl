# Path groups of sched

set database $::env(CHECK_DB)
set report_file $::env(GROUPS_REPORT)
set analysis_corner slow
set check max
if {[info exists ::env(GROUPS_HOLD)] && $::env(GROUPS_HOLD)} {
  set analysis_corner fast
  set check min
}

proc fail {message} {
  puts "path_groups: FAIL: $message"
  exit 1
}

# Check the inputs
if {![file exists $database]} {
  fail "no database $database"
}
set spef_files {}
foreach spef_corner {slow fast} {
  set variable CHECK_SPEF_[string toupper $spef_corner]
  if {[info exists ::env($variable)]} {
    if {![file exists $::env($variable)]} {
      fail "no parasitics $::env($variable)"
    }
    dict set spef_files $spef_corner $::env($variable)
  }
}

puts "path_groups: reading $database"
source flow/scripts/libraries.tcl
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
read_sdc flow/sdc/flow.sdc
if {[dict size $spef_files] > 0} {
  dict for {spef_corner file} $spef_files {
    puts "path_groups: reading $file for $spef_corner"
    read_spef -corner $spef_corner $file
  }
} else {
  puts "path_groups: estimating wires from the placement"
  estimate_parasitics -placement
}

# Report the worst path of each group
set engines {}
foreach inst [$block getInsts] {
  if {[regexp {^u_chain\.g_engine\\?\[(\d+)\\?\]\.u_engine\.free\\?\[} [$inst getName] -> engine]} {
    dict set engines $engine 1
  }
}
if {[dict size $engines] == 0} {
  fail "no free-mask registers of any engine"
}
set groups {}
foreach engine [lsort -integer [dict keys $engines]] {
  set prefix "u_chain.g_engine\[$engine\].u_engine"
  set free [get_cells "$prefix.free*"]
  set entry [get_cells "$prefix.g_entry*.entry*"]
  if {[llength $free] == 0 || [llength $entry] == 0} {
    fail "engine $engine: [llength $free] free-mask and [llength $entry] entry registers"
  }
  lappend groups "engine $engine free to entry" [list -from $free -to $entry]
  lappend groups "engine $engine free to free" [list -from $free -to $free]
  lappend groups "engine $engine free to any" [list -from $free]
}
set station [get_cells {u_wb_station.out_data*}]
if {[llength $station] == 0} {
  fail "no write-back station registers"
}
lappend groups "write-back station" [list -to $station]
lappend groups "row read" [list -from [get_cells {g_pair*.u_ram_*.u_macro}]]
lappend groups "lane inputs" [list -from [get_ports {dem_valid* dem_data*}]]
lappend groups "schedule outputs" [list -to [get_ports {sch_*}]]
lappend groups "any" [list -path_group clk]

# Report in ns, as the sign-off timing does
set_cmd_units -time ns
set report [open $report_file w]
foreach {name arguments} $groups {
  puts $report "==== $name"
  set found [find_timing_paths {*}$arguments -path_delay $check -corner $analysis_corner -group_path_count 1]
  if {[llength $found] == 0} {
    fail "no path in group '$name'"
  }
  set slack [expr {1e12 * [[lindex $found 0] slack]}]
  close $report
  report_checks {*}$arguments -path_delay $check -corner $analysis_corner -fields {fanout capacitance slew} -digits 4 \
    -format full_clock_expanded >> $report_file
  set report [open $report_file a]
  puts "path_groups: $name, slack [format %.1f $slack] ps"
}
close $report
puts "path_groups: wrote $report_file"
