# Bump feed points of sched

# Write the M9 feed points of each rail's flip-chip bumps for signoff/sched.toml
# The bumps stand on a 50 um grid for each rail, from 25 um for VDD and from
# 50 um for VSS. Each 16 um pad feeds every M9 strap of its rail
# that it covers, at points 4 um apart along the strap.
source flow/scripts/libraries.tcl
set database build/sched/2_2_pdn.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
puts "bump_sources: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
set step 4.0

# Collect the M9 straps of each rail
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![dict exists $straps $name]} {
    error "bump_sources: no M9 strap on $name"
  }
}

# Place the pads and the points under them
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set lines {}
foreach {name offset} {VDD 25.0 VSS 50.0} {
  set points {}
  set pads 0
  for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
      set found 0
      foreach strap [dict get $straps $name] {
        lassign $strap x0 y0 x1 y1
        set left [expr {max($x0, $x - $pad / 2)}]
        set right [expr {min($x1, $x + $pad / 2)}]
        set bottom [expr {max($y0, $y - $pad / 2)}]
        set top [expr {min($y1, $y + $pad / 2)}]
        if {$left > $right || $bottom > $top} continue
        set horizontal [expr {($x1 - $x0) > ($y1 - $y0)}]
        if {$horizontal} {
          set middle [expr {($y0 + $y1) / 2}]
          for {set along $left} {$along <= $right + 1e-6} {set along [expr {$along + $step}]} {
            lappend points [format {["M9", %.3f, %.3f]} $along $middle]
          }
        } else {
          set middle [expr {($x0 + $x1) / 2}]
          for {set along $bottom} {$along <= $top + 1e-6} {set along [expr {$along + $step}]} {
            lappend points [format {["M9", %.3f, %.3f]} $middle $along]
          }
        }
        set found 1
      }
      incr pads $found
    }
  }
  puts "bump_sources: $name $pads pads, [llength $points] points"
  if {$pads == 0} {
    error "bump_sources: no pad of $name lands on its straps"
  }
  lappend lines "sources.$name = \[[join $points {, }]\]"
}
set output build/bump_sources.toml
if {[info exists ::env(BUMPS_OUT)]} {
  set output $::env(BUMPS_OUT)
}
set file [open $output w]
puts $file [join $lines "\n"]
close $file
puts "bump_sources: wrote $output"
