# Floorplan of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_verilog $build/synth/1_synth.v
link_design sched

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# The outline is fixed at RTL freeze
# It was sized from the frozen RTL's synthesized cell area (7,297 um2, run
# place_ci): the L-shaped core holds the cells, 1,250 um2 of macro hold
# buffers, 400 um2 of repeaters and the macros at 52%, and the notch takes 18%
# of the 3:2 box. The core is on the 0.432 um column and 2.16 um row grids.
set width 229.392
set height 153.360
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set start [expr {($cell_area + 1250.0 + 400.0 + 5992.0) / (0.82 * $width * $height)}]
puts [format "Outline: starting utilization of the L %.1f%% (sized at 52%%)" [expr {100 * $start}]]
if {$start > 0.56} {
  error "the synthesized area no longer fits the fixed outline at 56%"
}

# Leave a margin between the core and the die so that the edge rails get vias
set margin 0.54
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set notch_x [expr {$margin + $width - [snap [expr {0.40 * $width}] 0.432]}]
set notch_y [expr {$margin + [snap [expr {0.45 * $height}] 2.16]}]
puts [format "Outline: cells %.0f um2, core %.3f x %.3f um, notch %.3f x %.3f um" \
  $cell_area $width $height [expr {$die_width - $notch_x}] $notch_y]

# Create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# Cut the rows at the notch
# The first row above the notch goes too, so that no rail touches its blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [um $notch_y]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {([um $notch_x] - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

# Block the notch for placement and on every layer for routing
odb::dbBlockage_create $block [um $notch_x] 0 [um $die_width] [um $notch_y]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [um $notch_x] 0 [um $die_width] [um $notch_y]
  }
}

# Find the macros by their RTL names
set demand {}
set store {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  if {[regexp {^g_pair\[([0-7])\]\.u_pair\.u_ram_([ab])\.} $plain -> pair set] && $master eq "fakeregfile_64x64"} {
    dict set demand [expr {2 * $pair + ($set eq "b")}] $name
  } elseif {[regexp {^u_store\.g_macro\[([0-7])\]\.} $plain -> group] && $master eq "fakeregfile_128x64"} {
    dict set store $group $name
  } elseif {[$inst isBlock]} {
    error "$name is a $master that the floorplan does not know"
  }
}
if {[dict size $demand] != 16 || [dict size $store] != 8} {
  error "expected 16 demand and 8 store macros, found [dict size $demand] and [dict size $store]"
}

# Place a macro on the site grid with its M4 pins on track
proc place {name x y orient} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  if {$y < $::margin} {
    set y [expr {$y + 0.048}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set macro_width 8.36
set demand_height 28.0
set stack_gap 1.08
set strip 6.0

# Place bank pairs 0 to 5 in three west columns, pins east
set column_pitch 20.304
for {set pair 0} {$pair < 6} {incr pair} {
  foreach set {0 1} {
    set slot [expr {2 * ($pair % 2) + $set}]
    set x [expr {$margin + ($pair / 2) * $column_pitch}]
    set y [expr {$margin + $height - ($slot + 1) * $demand_height - $slot * $stack_gap}]
    place [dict get $demand [expr {2 * $pair + $set}]] $x $y MY
  }
}
set column_bottom $y

# Place store groups 0 to 3 along the notch's horizontal edge, pins west
set store_channel 8.0
for {set group 0} {$group < 4} {incr group} {
  set x [expr {$notch_x + $store_channel + $group * ($macro_width + $store_channel)}]
  place [dict get $store $group] $x [expr {$notch_y + $strip}] R0
}

# Place store groups 4 to 7 in a row that ends at the notch corner, pins east
set leg_channel 5.6
for {set group 4} {$group < 8} {incr group} {
  set x [expr {$notch_x - $strip - $macro_width - (7 - $group) * ($macro_width + $leg_channel)}]
  place [dict get $store $group] $x $margin MY
}

# Stack bank pair 6 at the east end of the arm, pins west
foreach set {0 1} {
  set x [expr {$margin + $width - $macro_width}]
  set y [expr {$margin + $height - ($set + 1) * $demand_height - $set * $stack_gap}]
  place [dict get $demand [expr {12 + $set}]] $x $y R0
}

# Split bank pair 7 above the arm's stores, pins west
foreach set {0 1} {
  set x [expr {$notch_x + $store_channel + (2 * $set + 1) * ($macro_width + $store_channel)}]
  place [dict get $demand [expr {14 + $set}]] $x [expr {$margin + $height - $demand_height}] R0
}

# Check the macro placement
set boxes {}
foreach name [concat [dict values $demand] [dict values $store]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $rect x1 y1 x2 y2
  if {$x1 < [um $margin] || $y1 < [um $margin] || $x2 > [um [expr {$margin + $width}]] || $y2 > [um [expr {$margin + $height}]]} {
    error "$name lies outside the core"
  }
  if {$x2 > [um $notch_x] && $y1 < [um $notch_y]} {
    error "$name overlaps the notch"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "$name is [$inst getOrient], not R0 or MY"
  }
  if {$y1 % [um 0.048] != 0} {
    error "$name has its M4 pins off track"
  }
  foreach {other box} $boxes {
    lassign $box ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      error "$name overlaps $other"
    }
  }
  lappend boxes $name $rect
  $inst setPlacementStatus FIRM
}

# Insert taps and endcaps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Place the schedule pins on the notch's inner edges, on track and just outside the notch
proc notch_pin {name edge position} {
  set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
  if {$edge eq "horizontal"} {
    place_pin -pin_name $name -layer M5 -location [list $track [expr {$::notch_y + 0.042}]] -pin_size {0.024 0.084}
  } else {
    place_pin -pin_name $name -layer M4 -location [list [expr {$::notch_x - 0.042}] $track] -pin_size {0.084 0.024}
  }
}

for {set group 0} {$group < 8} {incr group} {
  for {set bit 0} {$bit < 56} {incr bit} {
    set name "sch_perm\[[expr {56 * $group + $bit}]\]"
    if {$group < 4} {
      set start [expr {$notch_x + $group * ($macro_width + $store_channel) + 0.5}]
      set x [expr {$start + ($bit + 0.5) * ($macro_width + $store_channel - 1.0) / 56.0}]
      notch_pin $name horizontal $x
    } else {
      set start [expr {$margin + 45.0 - ($group - 3) * 11.0}]
      set y [expr {$start + ($bit + 0.5) * 11.0 / 56.0}]
      notch_pin $name vertical $y
    }
  }
}
set y [expr {$notch_y - 0.5}]
foreach name {sch_valid sch_slot[0] sch_slot[1] sch_slot[2] sch_slot[3] sch_slot[4] sch_slot[5]} {
  notch_pin $name vertical $y
  set y [expr {$y - 0.192}]
}

# Place the other pins on the left and top edges
set_io_pin_constraint -region "left:1-[expr {$column_bottom - 2.0}]" -pin_names {
  clk rst_n ring_clk ring_rst_n epoch_pulse ring_in_data* ring_in_valid
  ring_out_data* ring_out_valid scan_en test_mode scan_in* scan_out*
}
set_io_pin_constraint -region "top:[expr {$die_width / 2 - 30}]-[expr {$die_width / 2 + 30}]" -pin_names {
  dem_valid* dem_data* dem_ready*
}
place_pins -hor_layers M4 -ver_layers M5

write_db $build/2_1_floorplan.odb
