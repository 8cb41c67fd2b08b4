# ECO 2 routing of sched on held wires

source flow/scripts/libraries.tcl
set build build/eco_2
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
set stage_start [clock seconds]

# Read the connected database from its DEF, and the nets to route
# The held nets are made special below, which crashed from the .odb. The
# first route starts from the connected DEF and routes the touched nets. A
# later one starts from the last spliced DEF and routes only the nets of the
# violations left.
set base $build/eco_2_open.def
if {[info exists ::env(ECO_BASE)]} {
  set base $::env(ECO_BASE)
}
set batch_file $build/eco_2_touched.txt
if {[info exists ::env(ECO_BATCH)]} {
  set batch_file $::env(ECO_BATCH)
}
read_def $base
set block [ord::get_db_block]
proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
      if {$line ne ""} {
        dict set names [lindex [split $line " "] 0] 1
      }
    }
    close $channel
  }
  return $names
}
set touched [read_names $build/eco_2_touched.txt]
set released [read_names $build/eco_2_released.txt]
set batch [read_names $batch_file]
puts "ECO route: [dict size $batch] nets to route from [file tail $base], [dict size $touched] touched and [dict size $released] released so far"

# Hold every other net's wires as obstructions
# The router rips up any routed net near a violation, and then stops at pins
# that it has no access point for (DRT-1231). A held net is made special, so
# that it is not routed, and its shapes become routing obstructions, which
# the router keeps clear of by every rule. Held as special wires, they were
# kept clear of shorts and spacing only, and left corner spacing and
# end-of-line violations. Shapes near the nets to route are listed, to name
# the held net of a violation with an obstruction.
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set region {}
dict for {name flag} $batch {
  foreach iterm [[$block findNet $name] getITerms] {
    set cell [[$iterm getInst] getBBox]
    if {$region eq ""} {
      set region [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
        [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
    }
  }
}
lassign $region region_x1 region_y1 region_x2 region_y2
set region_x1 [expr {$region_x1 - $margin}]
set region_y1 [expr {$region_y1 - $margin}]
set region_x2 [expr {$region_x2 + $margin}]
set region_y2 [expr {$region_y2 + $margin}]
set nearby {}
proc hold_shape {net layer x1 y1 x2 y2} {
  odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
  if {$x2 >= $::region_x1 && $x1 <= $::region_x2 && $y2 >= $::region_y1 && $y1 <= $::region_y2} {
    lappend ::nearby [list [$layer getName] $x1 $y1 $x2 $y2 [$net getName]]
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $batch [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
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
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          hold_shape $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        hold_shape $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
global_route -congestion_report_file $build/reports/eco_2_congestion.rpt
source flow/scripts/routing.tcl
utl::teeStringBegin
route_details $build/reports/eco_2_drc.rpt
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
  set channel [open $build/reports/eco_2_drc.rpt]
  set text [read $channel]
  close $channel
  set added {}
  set reach [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $text] {
    set names {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    if {[string match *obstruction* $sources]} {
      set dbu [$block getDbUnitsPerMicron]
      set bx1 [expr {round($x1 * $dbu) - $reach}]
      set by1 [expr {round($y1 * $dbu) - $reach}]
      set bx2 [expr {round($x2 * $dbu) + $reach}]
      set by2 [expr {round($y2 * $dbu) + $reach}]
      foreach shape $nearby {
        lassign $shape shape_layer sx1 sy1 sx2 sy2 name
        if {$shape_layer eq $layer && $sx2 >= $bx1 && $sx1 <= $bx2 && $sy2 >= $by1 && $sy1 <= $by2} {
          lappend names $name
        }
      }
    }
    foreach name $names {
      if {$name in {VDD VSS} || [dict exists $batch $name] || [dict exists $added $name]} continue
      dict set added $name "$type on $layer with [join [lsort -unique $names] { }]"
    }
  }
  if {[dict size $added] == 0} {
    error "ECO route: routing ended with [lindex $counts end] violations among touched nets, see $build/reports/eco_2_drc.rpt"
  }
  set channel [open $build/eco_2_released.txt a]
  dict for {name line} $added {
    if {![dict exists $touched $name] && ![dict exists $released $name]} {
      puts $channel "$name $line"
    }
    puts "ECO route: releasing $name: $line"
  }
  close $channel
  set channel [open $build/eco_2_next_batch.txt w]
  puts $channel [join [concat [dict keys $batch] [dict keys $added]] \n]
  close $channel
  error "ECO route: [dict size $added] held nets released, route again"
}
write_def $build/eco_2_routed.def
puts "ECO route: took [expr {[clock seconds] - $stage_start}] s"
