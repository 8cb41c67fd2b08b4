# ECO 2 of sched on spare cells

source flow/scripts/libraries.tcl
source flow/scripts/spares.tcl
set start_db build/eco_1/final/6_final.odb
set build build/eco_2
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
if {[info exists ::env(ECO_RELEASE)]} {
  set start_db $::env(ECO_RELEASE)/6_final.odb
}
file mkdir $build/reports
file delete -force $build/eco_2_released.txt $build/eco_2_routed.def
set stage_start [clock seconds]

read_db $start_db
set block [ord::get_db_block]

# Name the cells that the change joins
# The names are those of ECO 1's database, which make rebuilds exactly. Each
# is checked against its kind of cell below, and every connection that the
# change relies on is checked as it is found, so a different database stops
# here.
set read_valid {u_store.read_valid$_SDFF_PN0_}
set cut {u_seq.start_pending$_SDFFE_PP0P_}
set expected [list \
  $read_valid SDFH* $cut SDFH* _77454_ XNOR2* _78266_ AND2* \
  _69080_ NOR2* _69204_ NOR2* _69332_ NOR2* _69456_ NOR2* {u_core_reset.u_sync.q$_DFF_P_} SDFH*]
foreach {name master} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match $master [[$inst getMaster] getName]]} {
    error "ECO: no $master $name in $start_db"
  }
}

proc pin_net {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst/$pin is open"
  }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend result [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return [lsort $result]
}

# Locate pins and nets by their cells' centres
proc pin_point {inst pin} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_point {name} {
  set points {}
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    lappend points [pin_point [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}
# Leave out the scan chain, and the hold buffers in front of scan inputs
proc logic_loads {net} {
  set result {}
  foreach load [loads $net] {
    lassign $load name pin
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[string match HB* [$master getName]] && [llength [logic_loads [pin_net $name Y]]] == 0} continue
    lappend result $load
  }
  return $result
}

# Find the read strobe of the store
# The read flop's QN drives one inverter besides the scan chain, whose output feeds the strobe
# register's AND2 and the loads that make up the hit. Those loads move to a
# gated copy of the strobe.
set read_valid_n [pin_net $read_valid QN]
set strobe_inverters [logic_loads $read_valid_n]
if {[llength $strobe_inverters] != 1 || ![string match INV* [[[$block findInst [lindex $strobe_inverters 0 0]] getMaster] getName]]} {
  error "ECO: the read flop's QN does not drive one inverter: $strobe_inverters"
}
set read_valid_net [pin_net [lindex $strobe_inverters 0 0] Y]
set hit_loads {}
foreach load [loads $read_valid_net] {
  if {$load ne {_78266_ A}} {
    lappend hit_loads $load
  }
}
if {[lsearch -exact [loads $read_valid_net] {_78266_ A}] < 0 || [llength $hit_loads] != 5} {
  error "ECO: the read strobe has loads [loads $read_valid_net], not the strobe register's AND2 and five more"
}
if {[lindex [loads [pin_net _78266_ Y]] 0 0] ne {u_store.stage1_valid$_SDFF_PN0_}} {
  error "ECO: _78266_ does not load the strobe register"
}

# Find the boundary select
# reader_half loads rst_n & (reader_half ^ boundary), which synthesis built as
# a NOR2 of the reset and an XNOR2 of reader_half's QN and the inverted
# boundary.
set boundary_n [pin_net _77454_ B]
if {[pin_net _77454_ A] ne [pin_net {u_seq.reader_half$_SDFFE_PN0P_} QN]} {
  error "ECO: _77454_/A is not reader_half's QN"
}
set cut_n [pin_net $cut QN]

# Find each lane's ready
# in_ready is a NOR2 of the ready flop's QN and test_mode.
set lanes {}
foreach lane {0 1 2 3} gate {_69080_ _69204_ _69332_ _69456_} {
  set flop [string map {[ \\[ ] \\]} "g_lane\[$lane\].u_lane.ready_q\$_SDFF_PN0_"]
  if {[pin_net $gate A] ne [pin_net $flop QN]} {
    error "ECO: $gate/A is not lane $lane's ready flop's QN"
  }
  lappend lanes $lane $gate
}

# Take the core reset from the synchronizer's last stage
# Its QN is the reset, active high, whenever test_mode is 0, and in_ready is 0
# whenever test_mode is 1. The reset tree reaches the lanes about 1,030 ps
# after the clock edge at SS, too late for dem_ready's output budget, so the
# lanes get a chain of their own.
set synchronizer {u_core_reset.u_sync.q$_DFF_P_}
set reset_high [pin_net $synchronizer QN]

# Collect the free spares of each kind
# A spare is free while its output is open and its inputs are on its
# cluster's tie net.
set notch [find_notch $block]
set kinds {nand2 NAND2 nor2 NOR2 inv INV buf BUF mux AO22 flop SDFH}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand2|nor2|inv|buf|mux|flop)(_\d)?$} [$inst getName] -> cluster kind]} continue
  set output [expr {$kind eq "flop" ? "QN" : "Y"}]
  if {[[$inst findITerm $output] getNet] ne "NULL"} continue
  set box [$inst getBBox]
  dict set free [$inst getName] [list [dict get $kinds $kind] $cluster \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "ECO: [dict size $free] free spare cells"

# Take the nearest free spare of a kind
proc nearest_spare {kind points taken} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set best_distance 0
  dict for {name entry} $::free {
    lassign $entry spare_kind cluster spare_x spare_y
    if {$spare_kind ne $kind || [dict exists $taken $name]} continue
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free $kind spare left"
  }
  return $best
}
# Describe the change as gates
# Each gate is: name, kind, inputs by pin, output net, loads moved onto it,
# function. An input is a new net or an existing pin, whose net is joined.
set gates {}
proc gate {name kind inputs loads function} {
  lappend ::gates [list $name $kind $inputs eco2_$name $loads $function]
}
proc net_pin {net} {
  return [list net [$net getName]]
}

# Hold the stale flag
# The flag loads cut at every boundary. Its flop is a spare that stores the
# flag itself, so its QN is the inverted flag. The AO22 gives the inverted
# next value, boundary & ~cut | ~boundary & ~stale.
gate boundary INV [list A [net_pin $boundary_n]] {} "boundary"
gate stale_hold_n AO22 [list A1 eco2_boundary A2 [net_pin $cut_n] B1 [net_pin $boundary_n] B2 eco2_stale_n] {} "stale flag"
gate stale_next INV {A eco2_stale_hold_n} {} "stale flag"
gate stale INV {A eco2_stale_n} {} "stale flag"

# Gate the store's read strobe with the flag
# The strobe register still sees every slot read, so sch_valid comes at every
# slot boundary.
gate read_live NOR2 [list A [net_pin $read_valid_n] B eco2_stale] $hit_loads "read strobe"

# Carry the reset to the lanes on a chain of spare inverters
# The synchronizer is a weak flop, so the first inverter stands next to it.
# The others stand at even steps along the path up the west side of the L and
# across to the lanes, under 35 um apart, and their count is even, so the
# chain ends with the reset active high.
set lane_x 0
set lane_y 0
foreach {lane nor} $lanes {
  lassign [pin_point $nor Y] x y
  incr lane_x $x
  incr lane_y $y
}
set lane_x [expr {$lane_x / 4}]
set lane_y [expr {$lane_y / 4}]
set first [nearest_spare INV [list [pin_point $synchronizer QN]] {}]
lassign [lrange [dict get $free $first] 2 3] source_x source_y
set rise [expr {abs($lane_y - $source_y)}]
set length [expr {$rise + abs($lane_x - $source_x)}]
set steps [expr {int(ceil($length / (35.0 * [$block getDbUnitsPerMicron])))}]
if {$steps % 2 == 0} {
  incr steps
}
set chain [list eco2_reset_0 [list $source_x $source_y]]
gate reset_0 INV [list A [net_pin $reset_high]] {} "lane reset"
set input eco2_reset_0
for {set step 1} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / $steps}]
  if {$along <= $rise} {
    set point [list $source_x [expr {$source_y + ($lane_y > $source_y ? 1 : -1) * $along}]]
  } else {
    set point [list [expr {$source_x + ($lane_x > $source_x ? 1 : -1) * ($along - $rise)}] $lane_y]
  }
  gate reset_$step INV [list A $input] {} "lane reset"
  lappend chain eco2_reset_$step $point
  set input eco2_reset_$step
}

# Gate each lane's ready with the core reset
# A port buffer behind a repair buffer moves onto the new gate as well, so
# that the port path has no buffer more than before.
foreach {lane nor} $lanes {
  set ready [pin_net $nor Y]
  set bterm [$block findBTerm "dem_ready\[$lane\]"]
  if {$bterm eq "NULL"} {
    error "ECO: no port dem_ready\[$lane\]"
  }
  set port [driver [$bterm getNet]]
  set moved [loads $ready]
  set port_input [pin_net [lindex $port 0] A]
  if {$port_input ne $ready} {
    lappend moved [list [lindex $port 0] A]
  }
  gate ready_n_$lane INV [list A [net_pin $ready]] {} "lane $lane ready"
  gate ready_$lane NOR2 [list A eco2_ready_n_$lane B $input] $moved "lane $lane ready"
}

# Place the flop on the free spare nearest to what it joins
set flop_points [list [net_point [$cut_n getName]] [net_point [$boundary_n getName]] [net_point [$read_valid_n getName]]]
set flop [nearest_spare SDFH $flop_points {}]
dict set placed eco2_stale_n $flop
dict set taken $flop 1

# Place each gate on the free spare nearest to what it joins
# Gates are taken in order, inputs first, then a second pass moves each gate
# to a nearer free spare once its loads are known.
proc gate_points {gate} {
  lassign $gate name kind inputs output loads
  set points {}
  foreach {pin input} $inputs {
    if {[lindex $input 0] eq "net"} {
      lappend points [net_point [lindex $input 1]]
    } elseif {[dict exists $::placed $input]} {
      lappend points [lrange [dict get $::free [dict get $::placed $input]] 2 3]
    }
  }
  foreach load $loads {
    lappend points [pin_point {*}$load]
  }
  foreach other $::gates {
    if {[lsearch -exact [lindex $other 2] $output] >= 0 && [dict exists $::placed [lindex $other 3]]} {
      lappend points [lrange [dict get $::free [dict get $::placed [lindex $other 3]]] 2 3]
    }
  }
  return $points
}
foreach {output point} $chain {
  set spare [nearest_spare INV [list $point] $taken]
  dict set placed $output $spare
  dict set taken $spare 1
}
foreach gate $gates {
  if {[dict exists $placed [lindex $gate 3]]} continue
  set spare [nearest_spare [lindex $gate 1] [gate_points $gate] $taken]
  dict set placed [lindex $gate 3] $spare
  dict set taken $spare 1
}
foreach gate [lreverse $gates] {
  set output [lindex $gate 3]
  if {[dict exists $chain $output]} continue
  dict unset taken [dict get $placed $output]
  set spare [nearest_spare [lindex $gate 1] [gate_points $gate] $taken]
  dict set placed $output $spare
  dict set taken $spare 1
}

# Connect the spares
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}
proc input_net {input} {
  if {[lindex $input 0] eq "net"} {
    return [[ord::get_db_block] findNet [lindex $input 1]]
  }
  set net [[ord::get_db_block] findNet $input]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $input]
  }
  return $net
}
foreach gate $gates {
  lassign $gate name kind inputs output loads function
  set spare [$block findInst [dict get $placed $output]]
  set out_net [$block findNet $output]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $output]
  }
  touch $out_net
  set tie [[$spare findITerm [lindex $inputs 0]] getNet]
  $tie setDoNotTouch 0
  $spare setDoNotTouch 0
  touch $tie
  foreach {pin input} $inputs {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    set net [input_net $input]
    $iterm connect $net
    touch $net
  }
  [$spare findITerm Y] connect $out_net
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $out_net
  }
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
}

# Put the flop into the scan chain, in front of the nearest chained flop
# The flop takes that flop's clock leaf and scan enable, so that it shifts in
# step with it, and the nearest flop's scan input then comes from the new
# flop's QN. Chains invert at every flop, and the scan check traces them. Only
# a flop on a leaf of the free-running clock will do, since the flag loads at
# every boundary, and no synchronizer stage.
set flop_inst [$block findInst $flop]
set flop_box [$flop_inst getBBox]
proc clock_source {net} {
  while {1} {
    set from [driver $net]
    if {$from eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [expr {[llength $ports] == 1 ? [lindex $ports 0] : ""}]
    }
    lassign $from inst pin
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {![string match BUF* [$master getName]] || [$master getType] ne "CORE"} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}
set next ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L" || [string match spare_* [$inst getName]]} continue
  if {[string match *u_sync* [$inst getName]]} continue
  set si [[$inst findITerm SI] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$si eq "NULL" || $clock eq "NULL"} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
  if {$next ne "" && $distance >= $next_distance} continue
  if {[clock_source $clock] ne "clk"} continue
  if {$next eq "" || $distance < $next_distance} {
    set next [$inst getName]
    set next_distance $distance
  }
}
set next_inst [$block findInst $next]
set tie [[$flop_inst findITerm D] getNet]
$tie setDoNotTouch 0
touch $tie
set chain_net [[$next_inst findITerm SI] getNet]
set clock_net [[$next_inst findITerm CLK] getNet]
set enable_net [[$next_inst findITerm SE] getNet]
set stale_n [$block findNet eco2_stale_n]
foreach {pin net} [list D [$block findNet eco2_stale_next] SI $chain_net SE $enable_net CLK $clock_net] {
  set iterm [$flop_inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
[$flop_inst findITerm QN] connect $stale_n
[$next_inst findITerm SI] disconnect
[$next_inst findITerm SI] connect $stale_n
touch $stale_n
$tie setDoNotTouch 1
puts "ECO: stale flag on $flop, clocked by [$clock_net getName], scan in from [$chain_net getName], in front of $next ([format %.2f [expr {$next_distance / 1000.0}]] um away)"

# Check that every spare input is on a net
foreach output [dict keys $placed] {
  set spare [$block findInst [dict get $placed $output]]
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "ECO: [$spare getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# Drop the wires of the touched nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength $gates] + 1}] spares used, [dict size $touched] nets touched"

# Write the connected database and the nets to route
write_db $build/eco_2_open.odb
write_def $build/eco_2_open.def
set channel [open $build/eco_2_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Write the table of the spares used
set channel [open $build/reports/eco_2_spares.rst.new w]
puts $channel "Spares used by ECO 2 (written by eco/eco_2.tcl)\n"
puts $channel [format "%-16s %-18s %-8s %-11s %s" gate spare cluster region function]
set rows [concat [list [list stale_flag SDFH "" eco2_stale_n {} "stale flag"]] $gates]
foreach gate $rows {
  lassign $gate name kind inputs output loads function
  set spare [$block findInst [dict get $placed $output]]
  lassign [dict get $free [$spare getName]] spare_kind cluster x y
  puts $channel [format "%-16s %-18s %-8s %-11s %s" $name [[$spare getMaster] getName] $cluster \
    [l_region $block $notch $x $y] $function]
}
close $channel
file rename -force $build/reports/eco_2_spares.rst.new $build/reports/eco_2_spares.rst
puts "ECO: connection took [expr {[clock seconds] - $stage_start}] s"
