# ECO 1 routing of sched on held wires

source flow/scripts/libraries.tcl
set build build/eco_1
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
set stage_start [clock seconds]

# Read the connected database from its DEF
# The held nets are made special below, which crashed from the .odb.
read_def $build/eco_1_open.def
set block [ord::get_db_block]
set touched {}
set channel [open $build/eco_1_touched.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel
set released {}
if {[file exists $build/eco_1_released.txt]} {
  set channel [open $build/eco_1_released.txt]
  foreach line [split [string trim [read $channel]] \n] {
    dict set released [lindex [split $line " "] 0] 1
  }
  close $channel
}
puts "ECO route: [dict size $touched] touched nets, [dict size $released] released after a violation"

# Hold every other net's wires as special wires
# The router rips up any routed net near a violation, and then stops at pins
# that it has no access point for (DRT-1231). Special wires are never ripped
# up, so only the touched nets are routed.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "ECO route: touched net [$net getName] still has a wire"
    }
    continue
  }
  if {[dict exists $released [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held with $shapes shapes"

# Route the touched nets
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/eco_1_congestion.rpt
source flow/scripts/routing.tcl
utl::teeStringBegin
route_details $build/reports/eco_1_drc.rpt
set log [utl::teeStringEnd]
set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
puts "ECO route: violations by pass: $counts"
if {[llength $counts] == 0} {
  error "ECO route: no routing pass was reported"
}

# Release the held nets that a violation left involves, and route again
# A held wire can block a touched net's pin. Its net is then routed again too,
# and listed with the router's line.
if {[lindex $counts end] > 0} {
  set channel [open $build/reports/eco_1_drc.rpt]
  set text [read $channel]
  close $channel
  set added {}
  foreach {match type sources layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} continue
      if {[dict exists $touched $name] || [dict exists $released $name] || [dict exists $added $name]} continue
      dict set added $name "$type on $layer with [join $sources { }]"
    }
  }
  if {[dict size $added] == 0} {
    error "ECO route: routing ended with [lindex $counts end] violations among touched nets, see $build/reports/eco_1_drc.rpt"
  }
  set channel [open $build/eco_1_released.txt a]
  dict for {name line} $added {
    puts $channel "$name $line"
    puts "ECO route: releasing $name: $line"
  }
  close $channel
  error "ECO route: [dict size $added] held nets released, route again"
}
write_def $build/eco_1_routed.def
puts "ECO route: took [expr {[clock seconds] - $stage_start}] s"
