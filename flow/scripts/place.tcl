# Placement of sched

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
read_db $build/2_2_pdn.odb
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# Bar the platform's cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route signals on M2 to M7 and clocks from M4
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Replace every flop by its scan twin, shift enable on scan_en
# SDFH has more pins than DFFHQN, so the instance is made anew under its name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan: $swapped flops replaced"

# Read the constraints and stop on any that match nothing
# They name flops, so they follow the swap, which makes those flops anew.
utl::teeStringBegin
read_sdc flow/sdc/flow.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
  error "flow.sdc: $warning"
}

# Place globally for timing
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density 0.64 -pad_left 1 -pad_right 1

# Find the clock port behind a clock net, through gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}

# Order flops in a band east along its lower half and back west along its upper half
proc snake {flops} {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -real -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $flops $half end]]
  return [concat $lower $upper]
}

# Find the flop that a synchronizer's first stage drives, through inverters
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$load getName]
      } elseif {[regexp {^(INV|BUF)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$first getName] drives [llength $found] flops, not one second stage"
  }
  return [lindex $found 0]
}

# Sort the scan flops by clock domain
set domains {clk {} ring_clk {}}
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match {*sync.stage1$*} [$inst getName]]} {
    dict set second_stages [$inst getName] [second_stage $inst]
  }
}
set followers [dict values $second_stages]
puts "Scan: [dict size $second_stages] synchronizers, each first stage followed by its second"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "$name is clocked from '$port', not from clk or ring_clk"
  }
  if {$name in $followers} continue
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $name $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# Order flops by clock gate, west to east, each gate's flops as a snake
# A link between the leaf clusters of two gated branches needs hold buffers
# for their skew, so each branch's flops stay together in the chain.
proc gate_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend order {*}[snake [lindex $group 1]]
  }
  return $order
}

# Cut the core flops into eight bands by height, one chain each
set core [lsort -real -index 2 [dict get $domains clk]]
set length [expr {([llength $core] + 7) / 8}]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [gate_order [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [gate_order [dict get $domains ring_clk]]

# Buffer a scan port at its pin, between the port's net and a new net
proc port_buffer {bterm name} {
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from scan_in to scan_out
# A synchronizer's second stage follows its first, so that no chain ends on a
# first stage and the first stage drives nothing but its own second stage.
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $port scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $previous
  set count 0
  foreach flop [lindex $chains $chain] {
    set name [lindex $flop 0]
    set names [list $name]
    if {[dict exists $second_stages $name]} {
      lappend names [dict get $second_stages $name]
      dict unset second_stages $name
    }
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${chain}_$count]
        $output connect $previous
      }
      incr count
    }
  }

  # Drive scan_out through a buffer of its own, and drop its tie cell if unused
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set buffer [port_buffer $port scan_out_buffer_$chain]
  set output [odb::dbNet_create $block scan_out_buffered_$chain]
  $port disconnect
  $port connect $output
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "Scan: chain $chain, [$port getName], $count flops"
}
if {[dict size $second_stages] > 0} {
  error "synchronizer stages without a first stage in the chains: [dict values $second_stages]"
}

# Rename the nets that kept a scan port's name after stitching
# A tie net that still feeds other pins keeps the name of the port it drove,
# and write_verilog would then join it to that port.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[string map {\[ _ \] {}} [$net getName]]_tie"
  }
}

# Buffer each clock pin
# The clock ports stand on the die edge, up to 110 um from their trees' roots.
# Driven from the port, the ring clock's root buffer saw 86 ps of slew, and the
# core clock's wire was cut by two small repeaters. A buffer at the pin drives
# that wire instead, and the trees start from its output.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${port}_input_buffer]
  set tree [odb::dbNet_create $block ${port}_input_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Clock: $port buffered at its pin by [$buffer getName]"
}

# Stop on any endpoint that the constraints leave open
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints
set messages [utl::teeStringEnd]
if {[string match "*unconstrained endpoints*" $messages]} {
  error "flow.sdc leaves endpoints unconstrained"
}

write_db $build/3_1_place_gp.odb
