# ECO 2 database of sched

source flow/scripts/libraries.tcl
set build build/eco_2
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
file mkdir $build/final $build/reports

# Read the spliced layout
read_def $build/eco_2_spliced.def
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/routing.tcl
set block [ord::get_db_block]
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Read the routed nets, touched or released so far
set routed {}
foreach list {eco_2_touched.txt eco_2_released.txt} {
  if {![file exists $build/$list]} continue
  set channel [open $build/$list]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      dict set routed [lindex [split $line " "] 0] 1
    }
  }
  close $channel
}

# Check the design rules around the routed nets
# The routing session saw the held nets as obstructions, so the rules are
# checked again here on ordinary wires. A held net in a violation is
# released, and the route runs again on the nets of the violations alone,
# also where only routed nets take part. The check uses sign-off's tile grid.
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set box {}
dict for {name flag} $routed {
  foreach iterm [[$block findNet $name] getITerms] {
    set cell [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
        [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
    }
  }
}
lassign $box x1 y1 x2 y2
set die [$block getDieArea]
set box [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
  [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set step [expr {round(13.1 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set report $build/reports/eco_2_check_drc.rpt
file delete -force $report
set start [clock seconds]
drt::check_drc -box $box -output_file $report -marker_name eco_2
puts "ECO check: design rules checked in \[[join $box { }]\] in [expr {[clock seconds] - $start}] s"
if {![file exists $report]} {
  error "ECO check: no report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text]
set released {}
set again {}
set among 0
set elsewhere 0
foreach {match type sources place layer} $violations {
  set held {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && ![dict exists $routed $name]} {
      lappend held $name
    }
  }
  set with_routed 0
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $routed $name]} {
      set with_routed 1
    }
  }
  if {!$with_routed} {
    incr elsewhere
    continue
  }
  if {[llength $held] == 0} {
    incr among
    puts "ECO check: $type on $layer at $place among routed nets: $sources"
  }
  foreach name $held {
    if {![dict exists $released $name]} {
      dict set released $name "$type on $layer with [join $sources { }]"
    }
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
      dict set again $name 1
    }
  }
}
puts "ECO check: [expr {[llength $violations] / 5}] violations, $elsewhere without a routed net, $among among routed nets only, [dict size $released] held nets in the rest"
if {[string length [string trim $text]] > 0 && [llength $violations] == 0} {
  error "ECO check: $report was not read"
}
if {[dict size $again] > 0} {
  set channel [open $build/eco_2_released.txt a]
  dict for {name line} $released {
    puts $channel "$name $line"
    puts "ECO check: releasing $name: $line"
  }
  close $channel
  set channel [open $build/eco_2_next_batch.txt w]
  puts $channel [join [dict keys $again] \n]
  close $channel
  puts "ECO check: route again with [dict size $again] nets"
  error "ECO check: [dict size $released] held nets released, route again with [dict size $again] nets"
}

# Write the database, layout and netlist before extraction
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/final/6_final.v

# Extract the wires and report the timing
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
extract_routed $build/final/6_final.spef
report_stage_timing eco_2
