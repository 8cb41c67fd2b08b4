# Clock tree of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_db $build/3_place.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
file mkdir $build/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M5-M7
read_sdc flow/sdc/flow.sdc

# Estimate clock wires on M5
# The platform gives clock nets 51 ohm/um, almost three times M5's, which
# makes the tree builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# Upsize the clock gates to LVT x5
# The RTL's ICGx1 gives the macro clock pins (25 fF each) over 300 ps of slew
# and breaks the gate's own slew limit. The larger gate also takes about 50 ps
# off the insertion delay of the gated branches.
set block [ord::get_db_block]
set gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate
    incr upsized
  }
}
puts "Clock gates: $upsized upsized to [$gate getName]"

# Place each macro's clock gates at its clock pins
# A gate left where the placer put it can stand 20 um away, and its wire to the
# macro pin then breaks the clock slew limit. The tree reaches the gate instead.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set width [[$gate getMaster] getWidth]
      if {$x < $middle} {
        set x [expr {[$box xMin] - $width - 1000}]
      } else {
        set x [expr {[$box xMax] + 1000}]
      }
      $gate setLocation $x [expr {$y - 500}]
      $gate setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "Clock gates: $moved placed at their macro clock pins"

# Place each register clock gate at the center of its registers
# The placer leaves a gate beside its enable logic, up to 50 um from its
# registers. Its tree is rooted at the registers' center, so the gate then
# drove 74 to 97 um of wire to its root buffer, with up to 85 ps of slew at SS
# on the routed wires.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set registers 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getInst] isBlock]} {
      set registers 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$registers || [llength $xs] < 2} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
puts "Clock gates: $moved placed at the center of their registers"

# Limit the tree's fanout to 8
# The tree builder stops splitting a region below 15 sinks, and the lowest
# nets of the gated trees then spanned 60 um with 126 ps of slew at SS. The
# limit adds a level there. It is lifted again before timing repair, which
# must not buffer data nets to it.
set_max_fanout 8 [current_design]

# Build both trees from LVT buffers
# Buffers every 40 um keep long branches from depending on the wire model.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -distance_between_buffers 40 \
  -repair_clock_nets \
  -apply_ndr none
set_max_fanout 100000 [current_design]

# Place each leaf buffer at the center of its registers
# The tree builder leaves some leaf buffers at their branch point, up to 30 um
# from their registers and across a macro. Such a leaf net was routed on M2
# and M3 with a 70 um detour around the macro and reached 92 ps of slew at TT.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set xs {}
  set ys {}
  set registers 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {![sequential $inst] || [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      set registers 0
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "NULL" || !$registers || [llength $xs] == 0} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= 10000} continue
  $driver setLocation $x $y
  incr moved
}
puts "Clock leaf buffers: $moved moved to their registers"

# Time against the built tree
# The port budgets count from the mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
estimate_parasitics -placement

# Upsize clock drivers to 40 ps of slew at SS
# Each pass gives the driver of every clock net whose slowest load is over
# 40 ps the next size up. Routing adds about 15 ps to the estimate.
set sizes {
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
set largest {BUFx24_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set slow [sta::find_scene slow]
for {set pass 1} {$pass <= 4} {incr pass} {
  set nets {}
  foreach port {clk ring_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set visited {}
  set upsized 0
  set over {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[sta::find_instance [$inst getName]] find_pin [[$iterm getMTerm] getName]]
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set text [$vertex slew_scenes_string $edge [list $slow] max false 6]
          if {[string is double -strict $text]} {
            set worst [expr {max($worst, 1e12 * [sta::time_ui_sta $text])}]
          }
        }
      }
      if {[sequential $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$worst <= 40.0 || $driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    set index [lsearch $sizes $master]
    if {$index < 0 || $master in $largest} {
      lappend over [format "%s %.1f ps" [$net getName] $worst]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    incr upsized
  }
  puts "Clock drivers: pass $pass upsized $upsized, [llength $over] nets over 40 ps at their largest size"
  if {$upsized == 0} break
}
foreach entry $over {
  puts "  $entry"
}

# Split the top nets of the gated trees into groups of four leaf buffers
# The tree builder drives all 16 leaf buffers of a gated tree from one root
# buffer, over a box of up to 40 x 50 um. Routed, such a net took 130 to 170 um
# of wire, partly on M2 to M4 with detours, and its loads saw 84 to 102 ps of
# slew at SS against 39 ps estimated on M5, since the wire and not the driver
# sets it. Each net whose loads see over 45 ps with the platform's clock wire
# model (51 ohm/um, which holds the detours and lower layers) gets a buffer for
# each quarter of its loads, at their center, so that no net spans more than a
# quarter of the box. The latest registers lie outside these trees, so the
# added level does not raise the insertion delay.
proc worst_load_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [list $scene] max false 6]
        if {[string is double -strict $text]} {
          set worst [expr {max($worst, 1e12 * [sta::time_ui_sta $text])}]
        }
      }
    }
  }
  return $worst
}

proc split_loads {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set first [expr {$count / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $first] \
                 [split_loads [lrange $sorted $half end] [expr {$count - $first}]]]
}

set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
estimate_parasitics -placement
set targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {!$buffers_only || [llength $loads] < 8} continue
  set worst [worst_load_slew $net $slow]
  if {$worst > 45.0} {
    lappend targets [list $net $loads $worst]
  }
}
set split_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
foreach target $targets {
  lassign $target net loads worst
  set groups [split_loads $loads [expr {([llength $loads] + 3) / 4}]]
  set index 0
  foreach group $groups {
    set name clksplit_${split}_$index
    set buffer [odb::dbInst_create $block $split_buffer $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $group_net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts [format "Clock split: %s, %.1f ps, %d loads in %d groups" [$net getName] $worst [llength $loads] [llength $groups]]
  incr split
}
puts "Clock split: $split nets"
set_wire_rc -clock -layer M5
detailed_placement
check_placement

# Delay the early gated trees
# The tree builder builds each gate's tree on its own, so the gated trees'
# mean insertion delays spread over 59 ps at SS (419 ps under the store's
# output gate, 478 ps under a pair's m gate), and the earliest of them set the
# skew. Each register gate whose registers arrive on average more than 15 ps
# before the core clock's mean gets a buffer at its output, or two beyond
# 35 ps. The late trees can't be sped up this way, and the ungated registers
# reach as late as the latest gated ones.
estimate_parasitics -placement
set arrivals [dict get [::clock_arrival::latencies {}] clk]
set gate_times {}
set all_times {}
dict for {pin corners} $arrivals {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst isBlock]} continue
  set time [expr {1e12 * [dict get $corners slow]}]
  lappend all_times $time
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
  }
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    dict lappend gate_times [$driver getName] $time
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set delay_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delayed 0
dict for {gate_name times} $gate_times {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [expr {$core_mean - $mean}]
  if {$early <= 15.0} continue
  set count [expr {$early > 35.0 ? 2 : 1}]
  set gate [$block findInst $gate_name]
  set output [$gate findITerm GCLK]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clkdelay_${delayed}_$index
    set buffer [odb::dbInst_create $block $delay_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set tree [$output getNet]
    $output disconnect
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts [format "Clock delay: %s, registers %.1f ps before the mean, %d buffers" $gate_name $early $count]
  incr delayed
}
puts [format "Clock delay: %d gated trees delayed, core clock mean %.1f ps at SS" $delayed $core_mean]
detailed_placement
check_placement
estimate_parasitics -placement

# Bring the engines' entry trees and the write-back station's tree near their launching registers
# Only the 950 MHz grade sets GROUP_SKEW_PS. The entry registers of each engine
# capture the pick path from its free-mask registers, and the station's output
# registers the write-back path from engine 4's row registers. Both capture
# trees hang from gates, which the tree builder balances on their own, so
# each gate whose registers arrive more than GROUP_SKEW_PS (nominal, at SS)
# before its launching registers' mean gets delay buffers at its output.
if {[info exists ::env(GROUP_SKEW_PS)]} {
  set group_skew $::env(GROUP_SKEW_PS)
  set groups {}
  foreach engine {0 1 2 3 4} {
    lappend groups "engine $engine" "u_chain.g_engine\\\[$engine\\\].u_engine.free*" \
      "u_chain.g_engine\\\[$engine\\\].u_engine.g_entry*"
  }
  lappend groups "write-back station" "u_chain.g_engine\\\[4\\\].u_engine.row_*" "u_wb_station.out_data*"
  set arrivals [dict get [::clock_arrival::latencies {}] clk]
  set register_times {}
  dict for {pin corners} $arrivals {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst isBlock]} continue
    dict set register_times [string map {\\ {}} [$inst getName]] [list $inst [expr {1e12 * [dict get $corners slow]}]]
  }
  set balanced 0
  foreach {group launch capture} $groups {
    set launch_times {}
    dict for {name entry} $register_times {
      if {[string match $launch $name]} {
        lappend launch_times [lindex $entry 1]
      }
    }
    set gates {}
    dict for {name entry} $register_times {
      if {![string match $capture $name]} continue
      lassign $entry inst time
      set iterm [$inst findITerm CLK]
      while {1} {
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set iterm [$driver findITerm A]
      }
      if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
        dict lappend gates [$driver getName] $time
      }
    }
    if {[llength $launch_times] == 0 || [dict size $gates] == 0} {
      error "clock group $group: [llength $launch_times] launching registers, [dict size $gates] capture gates"
    }
    set launch_mean [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
    dict for {gate_name times} $gates {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set early [expr {$launch_mean - $mean}]
      set count [expr {$early <= $group_skew ? 0 : min(2, int(ceil(($early - $group_skew) / 25.0)))}]
      puts [format "Clock group %s: %s, registers %.1f ps before the launch mean %.1f ps, %d buffers" \
        $group $gate_name $early $launch_mean $count]
      if {$count == 0} continue
      set gate [$block findInst $gate_name]
      set output [$gate findITerm GCLK]
      lassign [$gate getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name clkgroup_${balanced}_$index
        set buffer [odb::dbInst_create $block $delay_buffer $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set tree [$output getNet]
        $output disconnect
        $output connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tree
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      incr balanced
    }
  }
  puts "Clock groups: $balanced gated trees delayed toward their launching registers"
  detailed_placement
  check_placement
  estimate_parasitics -placement
}
report_clock_tree $build/reports/4_clock_tree_balanced.rpt

# Fix the clock tree in place
# Legalization after each later repair moved leaf buffers, and the global
# router then rerouted their top nets on M2 and M3 with the signal nets. FIRM
# cells are not moved by legalization, so the routed tree is the one built and
# measured here.
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst] && ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "Clock tree: $fixed cells fixed in place"
write_db $build/4_1_cts.odb

estimate_parasitics -placement
report_clock_tree $build/reports/4_clock_tree_before_repair.rpt

# Repair slew, then setup, then hold at both corners
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement

global_connect
write_db $build/4_cts.odb

# Report the tree and timing
estimate_parasitics -placement
report_clock_tree $build/reports/4_clock_tree.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/4_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $build/reports/4_hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 20 -digits 1 > $build/reports/4_hold_slow.rpt
report_stage_timing cts
report_design_area
