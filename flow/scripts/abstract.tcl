# Abstract of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set views build/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
read_db $build/final/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/sched.lef

# Cut the notch out of the obstructions
# The abstract writer covers the whole box on every layer, while the notch
# belongs to the neighbouring block, which abuts its inner edges.
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set notch [$blockage getBBox]
}
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {double([$notch xMin]) / $dbu}]
set notch_y [expr {double([$notch yMax]) / $dbu}]
set channel [open $views/sched.lef]
set text [read $channel]
close $channel
set whole [format "RECT  0 0 %g %g ;" $width $height]
set shape [format "RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;" $notch_x $height $notch_x $notch_y $width $height]
set count [regsub -all [string map {. \\.} $whole] $text $shape text]
if {$count == 0} {
  error "no whole-box obstruction found in the abstract"
}
set channel [open $views/sched.lef w]
puts -nonewline $channel $text
close $channel
puts [format "Abstract: %d obstruction layers cut to the L, notch from x %.3f and below y %.3f um" $count $notch_x $notch_y]
