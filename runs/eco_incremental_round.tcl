# Timing ECO of sched on kept wires

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_stage [file rootname [file tail $eco_output]]
set round_start [clock seconds]

# List a net's wire shapes with their lowest routing level
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
        set name [$via getName]
      } else {
        set layer [$shape getTechLayer]
        set name [$layer getName]
      }
      lappend shapes [list [$layer getRoutingLevel] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Find the nets whose shapes up to a layer, vias included, cross any of the
# boxes widened by a halo (um)
proc crossing_nets {boxes halo top_layer} {
  set block [ord::get_db_block]
  set top [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set halo [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set bin 2000
  set bins {}
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set hit 0
    foreach shape [wire_shapes $net] {
      lassign $shape level layer x0 y0 x1 y1
      if {$level > $top} continue
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$hit} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$hit} {incr by} {
          if {![dict exists $bins $bx,$by]} continue
          foreach box [dict get $bins $bx,$by] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc drop_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
read_db $build/$eco_input.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/routing.tcl
file mkdir $build/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Time the extracted wires of the previous stage
# Their SPEF is read, not extracted here: extract_parasitics drops the
# router's patches from the open database, and routing on after it counted a
# million false spacing and enclosure violations. The constraints follow the
# parasitics, so that the port budgets count from the mean clock arrival over
# the routed tree, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/$eco_input.spef
}
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
report_stage_timing eco_start
set block [ord::get_db_block]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup}] [expr {1e12 * $hold}] $electrical]

# Collect the clock network from the clock pins
set clock_nets {}
set nets {}
foreach port {clk ring_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Find the clock buffers whose loads see over 55 ps at SS
# Some leaf nets were routed with long detours on M3 (82 um of wire for six
# registers in a 15 x 11 um box) and gave their registers up to 68 ps at TT,
# over the 60 ps limit. Their drivers are upsized below, and their nets are
# routed again.
set sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slow_scene [sta::find_scene slow]
set slow_clocks {}
foreach net_name [dict keys $clock_nets] {
  set net [$block findNet $net_name]
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {![$iterm isInputSignal]} continue
    set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [list $slow_scene] max false 6]
        if {[string is double -strict $text]} {
          set worst [expr {max($worst, 1e12 * [sta::time_ui_sta $text])}]
        }
      }
    }
  }
  if {$driver eq "NULL" || $worst <= 55.0} continue
  set index [lsearch $sizes [[$driver getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} continue
  dict set slow_clocks $net_name [list $driver [lindex $sizes [expr {$index + 1}]] $worst]
}
puts "ECO: [dict size $slow_clocks] clock nets over 55 ps at SS with a driver to upsize"

if {$setup < 0 || $hold < 5e-12 || $electrical > 0 || [dict size $slow_clocks] > 0} {
  # Note each cell's master and place, to find the nets that the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Repair on the extracted parasitics, then legalize the new and resized cells
  global_route -start_incremental
  dict for {net_name entry} $slow_clocks {
    lassign $entry driver master worst
    puts [format "ECO: %s %.1f ps, %s to %s" $net_name $worst [$driver getName] $master]
    $driver swapMaster [[ord::get_db] findMaster $master]
    $driver setPlacementStatus PLACED
  }

  # Repair slew with a 20% margin
  # At no margin the repair found 10 of the 26 slew violations on the
  # extracted wires, on long nets driven by INVx1, hold buffers and scan
  # flops, and 8 pins stayed up to 16% over the limit.
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 15

  # Repair slew again on the hold buffers' nets
  set_dont_use {HB*xp67_ASAP7_75t_*}
  repair_design -slew_margin 20

  # Legalize only the new and resized cells
  # Locking the others keeps their wires valid, so fewer nets are rerouted.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Fix the upsized clock buffers in place again
  # The clock stage leaves the tree FIRM, which legalization can't move, so an
  # upsized clock buffer is legalized as PLACED and fixed again here.
  # A moved buffer's input net is routed again too, since its kept wire no
  # longer reaches the pin.
  dict for {net_name entry} $slow_clocks {
    set driver [lindex $entry 0]
    $driver setPlacementStatus FIRM
    if {[lrange [dict get $before [$driver getName]] 1 end] ne [list {*}[$driver getLocation] [$driver getOrient]]} {
      dict set slow_clocks [[[$driver findITerm A] getNet] getName] $entry
    }
  }
  check_placement

  # Collect the new, moved and resized cells
  # A swap between the kit's L, R and SL flavours keeps every metal shape of
  # the cell, so its wires stay valid and its nets are not routed again.
  set changed {}
  set swapped 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set now [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} continue
      if {[lrange $was 1 end] eq [lrange $now 1 end] &&
          [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $was 0] ""] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]} {
        incr swapped
        continue
      }
    }
    dict set changed $name [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "ECO: [dict size $changed] cells new, moved or resized, [dict size $touched] nets on them, $swapped cells swapped in place to another Vt"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${eco_stage}_congestion.rpt

  # Note every net's wire
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set signatures [$net getName] [zlib crc32 [wire_shapes $net]]
    }
  }

  # Find the kept nets whose shapes up to M3 (or ECO_TOP_LAYER) cross a changed cell
  # A kept wire over a new cell blocks its pins, and the router's late passes
  # did not clear such places, so these nets are routed again too.
  set halo 0.3
  if {[info exists ::env(ECO_HALO)]} {
    set halo $::env(ECO_HALO)
  }
  set top_layer M3
  if {[info exists ::env(ECO_TOP_LAYER)]} {
    set top_layer $::env(ECO_TOP_LAYER)
  }
  set start [clock seconds]
  set crossing {}
  set crossing_clocks {}
  foreach name [crossing_nets [dict values $changed] $halo $top_layer] {
    if {[dict exists $touched $name]} continue
    if {[dict exists $clock_nets $name] && ![dict exists $slow_clocks $name]} {
      dict set crossing_clocks $name 1
    } else {
      dict set crossing $name 1
    }
  }
  puts "ECO: [dict size $crossing] kept signal nets and [dict size $crossing_clocks] clock nets cross a changed cell up to $top_layer with a $halo um halo ([expr {[clock seconds] - $start}] s)"

  # Drop the wires of the nets on changed cells and of the crossing signal nets
  # The clock nets keep theirs unless a cell on them changed, so that the tree
  # that hold was repaired on stays.
  set rerouted [dict merge $touched $crossing [dict map {name entry} $slow_clocks {expr 1}]]
  foreach name [dict keys $rerouted] {
    drop_wire [$block findNet $name]
  }
  puts "ECO: [dict size $rerouted] nets to route, [expr {[dict size $signatures] - [dict size $rerouted]}] keep their wires"

  # Route, and clear the cell of any pin that the router can't reach
  # The router stops at the first such pin (DRT-1231), also on a cell far from
  # every change. The pin's net and the kept signal nets over its cell are
  # dropped, as around a changed cell, and the route starts again.
  set report $build/reports/${eco_stage}_drc.rpt
  set route_start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {route_details $report} message]
    set log [utl::teeStringEnd]
    set trace [regexp -all -inline {Number of violations = (\d+)} $log]
    set counts [lmap {match count} $trace {set count}]
    puts "ECO: route $attempt took [expr {[clock seconds] - $start}] s, violations by pass: $counts"
    if {!$failed} break
    if {$attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> cell pin]} {
      error "ECO routing stopped: $message"
    }
    set inst [$block findInst $cell]
    set net [[$inst findITerm $pin] getNet]
    set names [list [$net getName]]
    foreach name [crossing_nets [list [$inst getBBox]] $halo $top_layer] {
      if {![dict exists $clock_nets $name] || [dict exists $slow_clocks $name]} {
        lappend names $name
      }
    }
    set dropped 0
    foreach name $names {
      if {![dict exists $rerouted $name]} {
        drop_wire [$block findNet $name]
        dict set rerouted $name 1
        incr dropped
      }
    }
    puts "ECO: no access to $cell/$pin on [$net getName], $dropped more nets dropped"
    if {$dropped == 0} {
      error "ECO routing stopped: no kept wire left to drop at $cell/$pin"
    }
  }
  puts "ECO: detailed routing took [expr {[clock seconds] - $route_start}] s in $attempt routes"

  # Count the kept nets whose wires the router changed
  set moved {}
  dict for {name signature} $signatures {
    if {[dict exists $rerouted $name]} continue
    if {[zlib crc32 [wire_shapes [$block findNet $name]]] != $signature} {
      lappend moved $name
    }
  }
  set moved_clocks [llength [lmap name $moved {expr {[dict exists $clock_nets $name] ? $name : [continue]}}]]
  puts "ECO: [llength $moved] of [expr {[dict size $signatures] - [dict size $rerouted]}] kept nets changed, $moved_clocks of them clock nets"
  foreach name [lrange $moved 0 19] {
    puts "ECO: changed $name"
  }

  # Sort the violations left by their distance to a changed cell
  set violations [lindex $counts end]
  if {$violations > 0} {
    set last [lrange $counts end-7 end]
    if {[llength $last] == 8 && [llength [lsort -unique $last]] == 1} {
      puts "ECO: stalled at $violations violations for the last 8 passes"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set parsed 0
    set places {}
    set kinds {}
    set parties {}
    foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $text] {
      incr parsed
      set nearest 1e9
      dict for {name box} $changed {
        set dx [expr {max([$box xMin] / 1000.0 - $x1, $x0 - [$box xMax] / 1000.0, 0.0)}]
        set dy [expr {max([$box yMin] / 1000.0 - $y1, $y0 - [$box yMax] / 1000.0, 0.0)}]
        set nearest [expr {min($nearest, max($dx, $dy))}]
      }
      if {$nearest == 0.0} {
        dict incr places "on a changed cell"
      } elseif {$nearest <= 1.0} {
        dict incr places "within 1 um"
      } elseif {$nearest <= 5.0} {
        dict incr places "1 to 5 um"
      } else {
        dict incr places "farther"
      }
      dict incr kinds "$type on $layer"
      set party "rerouted nets only"
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        if {$name in {VDD VSS}} {
          set party "a supply net"
        } elseif {![dict exists $rerouted $name]} {
          set party [expr {[dict exists $clock_nets $name] ? "a kept clock net" : "a kept signal net"}]
          break
        }
      }
      dict incr parties $party
    }
    puts "ECO: $parsed violations read from $report"
    puts "ECO: violations by place: $places"
    puts "ECO: violations by kind: $kinds"
    puts "ECO: violations by other party: $parties"
    error "ECO routing ended with $violations violations, see $report"
  }
  global_connect

  # Save the routed database before extracting it
  # extract_parasitics drops the router's patches, and a database written
  # after it breaks corner spacing and via enclosure on M2 to M5.
  write_db $build/$eco_output.odb
  extract_routed $build/reports/$eco_output.spef
  report_stage_timing ${eco_stage}_end
  puts "ECO: round took [expr {[clock seconds] - $round_start}] s"
} else {
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
  file copy -force $build/reports/$eco_input.spef $build/reports/$eco_output.spef
}
