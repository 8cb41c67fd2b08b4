# Timing ECO of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_stage [file rootname [file tail $eco_output]]

# Read a drive strength from a cell name (4f above 4, p67 below 1)
proc drive_strength {text} {
  regexp {^(p?)([0-9]+)(f?)$} $text -> fraction number fast
  if {$fraction eq "p"} {
    return [expr {double("0.$number")}]
  }
  return [expr {$number + ($fast eq "f" ? 0.5 : 0.0)}]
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
# Every net is estimated from placement first, and the SPEF then replaces the
# estimate on each routed net. The nets that the repair creates so keep a wire
# estimate. Without one they were timed as bare pins, and in run rel_1_1 the
# first round's 306 hold buffers and 52 slew buffers moved setup from -21.6 to
# -51.6 ps once routed.
# Their SPEF is read, not extracted here: extract_parasitics drops the
# router's patches from the open database, and routing on after it counted a
# million false spacing and enclosure violations. The constraints follow the
# parasitics, so that the port budgets count from the mean clock arrival over
# the routed tree, as sign-off does.
estimate_parasitics -placement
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

# Repair only a miss
# Hold is timed with the specification's 8 ps of hold uncertainty, so any
# positive slack keeps that margin. A repair round reroutes every signal net,
# and in run route_950_2 the 15 ps hold margin of the repair below took setup
# from +54.1 to -1.3 ps, so a round no longer starts under 5 ps of hold.
if {$setup < 0 || $hold < 0 || $electrical > 0 || [dict size $slow_clocks] > 0} {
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
  repair_timing -setup -setup_margin 10 -repair_tns 100
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 15

  # Repair slew again on the hold buffers' nets
  set_dont_use {HB*xp67_ASAP7_75t_*}
  repair_design -slew_margin 20

  # Upsize the drivers of nets within 20% of the slew limit
  # repair_design judges a net on its own wire estimate, which on these nets
  # reads below the extracted slew, so it leaves most of them as they are.
  # In run rel_1_1's second round it counted 18 nets within its margin and
  # changed none, and after the reroute two loads of place6855 (BUFx2) stood
  # at 322.7 and 321.1 ps. Here the extracted slews pick the nets, and each
  # driver goes one size up. The limit is tightened for the design as a whole
  # and then lifted, since the register files' pins have none of their own.
  set_max_transition 256 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set_max_transition 1e6 [current_design]
  set upsized {}
  set skipped {}
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> cell_name pin_name]} continue
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $cell_name]]
    if {[llength $cell] != 1} {
      error "ECO: no cell $cell_name in the slew report"
    }
    set net [[[sta::sta_to_db_inst $cell] findITerm $pin_name] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $upsized [$driver getName]]} continue
    set master [[$driver getMaster] getName]
    set larger ""
    if {[$driver getPlacementStatus] eq "PLACED" && ![$driver isBlock] && ![string match ICG* $master] &&
        [regexp {^(.+?)x(p?[0-9]+f?)(_ASAP7_75t_.+)$} $master -> family drive suffix]} {
      set size [drive_strength $drive]
      set best 1e9
      foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
          set name [$candidate getName]
          if {[string match *x1p* $name] || [string match *xp* $name]} continue
          if {![regexp "^[string map {. \\.} $family]x(\[0-9\]+f?)$suffix\$" $name -> other]} continue
          set other_size [drive_strength $other]
          if {$other_size > $size && $other_size < $best} {
            set best $other_size
            set larger $name
          }
        }
      }
    }
    if {$larger eq ""} {
      dict set skipped [$driver getName] $master
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $larger]
    dict set upsized [$driver getName] "$master $larger"
    puts "ECO: [$driver getName] $master to $larger for $cell_name/$pin_name"
  }
  puts "ECO: [dict size $upsized] drivers upsized for slew, [dict size $skipped] left: [join [lmap {name master} $skipped {format "%s (%s)" $name $master}] {, }]"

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

  # Count the nets on a new, moved or resized cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "ECO: [dict size $touched] nets on changed cells"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${eco_stage}_congestion.rpt

  # Drop every signal wire but the clock network's, and route again
  # Routed over the old wires with only the touched nets and their row
  # neighbours dropped, the detailed router on run full_4's database stayed at
  # 4,103 violations (shorts and spacing on M2 to M7) from its fourth pass to
  # its tenth, and its later passes took no time. The clock nets keep their
  # wires, so that the tree's timing, on which hold was repaired, stays.
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_nets [$net getName]] && ![dict exists $slow_clocks [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "ECO: $dropped nets to route again, [expr {[dict size $clock_nets] - [dict size $slow_clocks]}] clock nets kept"

  # Route, and drop the wire of any net whose pin the router can't reach
  # The router stops at the first such pin, so this repeats a few times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_details $build/reports/${eco_stage}_drc.rpt} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> cell pin]} {
      error "ECO routing stopped: $message"
    }
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    puts "ECO: no access to $cell/$pin, rerouting [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect

  # Save the routed database before extracting it
  # extract_parasitics drops the router's patches, and a database written
  # after it breaks corner spacing and via enclosure on M2 to M5.
  write_db $build/$eco_output.odb
  extract_routed $build/reports/$eco_output.spef
  report_stage_timing ${eco_stage}_end
} else {
  file copy -force $build/$eco_input.odb $build/$eco_output.odb
  file copy -force $build/reports/$eco_input.spef $build/reports/$eco_output.spef
}
