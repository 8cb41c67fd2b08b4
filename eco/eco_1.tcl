# ECO 1 of sched on spare cells

source flow/scripts/libraries.tcl
source flow/scripts/spares.tcl
set start_db build/sched/final/6_final.odb
set build build/eco_1
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
file mkdir $build/reports
file delete -force $build/eco_1_released.txt $build/eco_1_routed.def
set stage_start [clock seconds]

read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the release's cells that the change joins
# The names are those of release 1.2's database, which make rebuilds exactly.
# Each is checked against its master below, so a different database stops here.
proc register {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set overruns {}
set short_epochs {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend overruns [register "u_seq.overruns\[$bit\]\$_SDFFE_PN0P_"]
  lappend short_epochs [register "u_seq.short_epochs\[$bit\]\$_SDFFE_PN0P_"]
}
set in_data {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend in_data [register "u_ring.in_data\[$bit\]\$_DFF_P_"]
}
set header_op {}
foreach bit {0 1} {
  lappend header_op [register "u_ring.header_op\[$bit\]\$_DFF_P_"]
}
set snapshot_8 [register {u_ring.snapshot[8]$_SDFFCE_PN0P_}]
set expected [list \
  _68493_ AND4x1_ASAP7_75t_SL _68494_ OR4x1_ASAP7_75t_SL _68539_ INVx1_ASAP7_75t_R \
  _68540_ AND3x1_ASAP7_75t_R _68541_ XNOR2x2_ASAP7_75t_R _68448_ OAI21x1_ASAP7_75t_R _68449_ OR4x1_ASAP7_75t_SL \
  _68483_ OR3x1_ASAP7_75t_R _68486_ OAI21x1_ASAP7_75t_R _68488_ XOR2x2_ASAP7_75t_R \
  _71127_ OAI22x1_ASAP7_75t_R $snapshot_8 SDFHx1_ASAP7_75t_L]
foreach name [concat $overruns $short_epochs $in_data $header_op] {
  lappend expected $name SDFHx1_ASAP7_75t_L
}
foreach {name master} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "ECO: no $master $name in $start_db"
  }
}

# Check the nets that the change cuts
# The overrun count's carry chain starts from complete (the AND4 _68493_) at
# its first OR4, and bit 0 toggles on the AND3 _68540_. The short-epoch
# count's toggle terms all start from the OAI21 _68448_, whose output is the
# inverted increment.
proc pin_net {inst pin} {
  set net [[[ord::get_db_block] findInst $inst] findITerm $pin]
  return [[$net getNet] getName]
}
foreach {inst pin net_inst net_pin} {
  _68494_ D _68493_ Y  _68539_ A _68493_ Y  _68540_ C _68539_ Y  _68541_ B _68540_ Y
  _68449_ D _68448_ Y  _68483_ C _68448_ Y  _68486_ A2 _68448_ Y  _68488_ B _68448_ Y
  _71127_ A2 {} {}
} {
  if {$net_inst eq ""} continue
  if {[pin_net $inst $pin] ne [pin_net $net_inst $net_pin]} {
    error "ECO: $inst/$pin is not on the output of $net_inst"
  }
}
set short_loads [llength [[[[$block findInst _68448_] findITerm Y] getNet] getITerms]]
if {$short_loads != 5} {
  error "ECO: the short-epoch increment has [expr {$short_loads - 1}] loads, not 4"
}
if {[pin_net $snapshot_8 D] ne [pin_net _71127_ Y]} {
  error "ECO: snapshot bit 8 is not loaded from _71127_"
}

# Describe the change as gates
# Each gate is: name, kind, inputs, output net, loads moved onto it, function.
# An input is a new net or an existing pin, whose net is joined.
set gates {}
proc gate {name kind inputs loads function} {
  lappend ::gates [list $name $kind $inputs eco1_$name $loads $function]
}

# Detect a full count from the inverted register outputs
# A NOR2 of two QN is 1 when both bits are 1, and NAND2 and NOR2 alternate
# up the tree, so the last NAND2 gives 1 while the count is below 0xFFFF.
proc full_tree {prefix registers function} {
  for {set pair 0} {$pair < 8} {incr pair} {
    gate ${prefix}_ones2_$pair NOR2 [list [list [lindex $registers [expr {2 * $pair}]] QN] \
      [list [lindex $registers [expr {2 * $pair + 1}]] QN]] {} $function
  }
  for {set quad 0} {$quad < 4} {incr quad} {
    gate ${prefix}_some4_$quad NAND2 [list eco1_${prefix}_ones2_[expr {2 * $quad}] \
      eco1_${prefix}_ones2_[expr {2 * $quad + 1}]] {} $function
  }
  for {set byte 0} {$byte < 2} {incr byte} {
    gate ${prefix}_ones8_$byte NOR2 [list eco1_${prefix}_some4_[expr {2 * $byte}] \
      eco1_${prefix}_some4_[expr {2 * $byte + 1}]] {} $function
  }
  gate ${prefix}_room NAND2 [list eco1_${prefix}_ones8_0 eco1_${prefix}_ones8_1] {} $function
}

# Saturate OVERRUNS
# Complete is widened to complete or full where the count's carry chain
# starts, and bit 0's increment is gated apart, since its net also sets
# start_pending.
full_tree overruns $overruns "OVERRUNS full"
gate overruns_stop NAND2 [list {_68539_ Y} eco1_overruns_room] {{_68494_ D}} "OVERRUNS hold"
gate overruns_step_n NAND2 [list {_68540_ Y} eco1_overruns_room] {} "OVERRUNS hold"
gate overruns_step INV [list eco1_overruns_step_n] {{_68541_ B}} "OVERRUNS hold"

# Saturate SHORT_EPOCHS
# The inverted increment feeds every toggle term of the count, so it is
# widened to cover a full count.
full_tree short_epochs $short_epochs "SHORT_EPOCHS full"
gate short_epochs_step INV [list {_68448_ Y}] {} "SHORT_EPOCHS hold"
gate short_epochs_stop NAND2 [list eco1_short_epochs_step eco1_short_epochs_room] \
  {{_68449_ D} {_68483_ C} {_68486_ A2} {_68488_ B}} "SHORT_EPOCHS hold"

# Set bit 8 of the ID snapshot
# The snapshot loads at the address byte (the net on the OAI22's A2), and an
# ID read is a read op to address 0x00, so bit 8 is forced to 1 there.
for {set pair 0} {$pair < 4} {incr pair} {
  gate id_address_some_$pair NAND2 [list [list [lindex $in_data [expr {2 * $pair}]] QN] \
    [list [lindex $in_data [expr {2 * $pair + 1}]] QN]] {} "ID address decode"
}
gate id_address_low NOR2 {eco1_id_address_some_0 eco1_id_address_some_1} {} "ID address decode"
gate id_address_high NOR2 {eco1_id_address_some_2 eco1_id_address_some_3} {} "ID address decode"
gate id_address_other NAND2 {eco1_id_address_low eco1_id_address_high} {} "ID address decode"
gate id_op_other NAND2 [list [list [lindex $header_op 0] QN] [list [lindex $header_op 1] QN]] {} "ID address decode"
gate id_read NOR2 {eco1_id_address_other eco1_id_op_other} {} "ID address decode"
gate id_load NAND2 {eco1_id_read {_71127_ A2}} {} "ID bit 8"
gate id_old INV {{_71127_ Y}} {} "ID bit 8"
gate id_bit_8 NAND2 {eco1_id_old eco1_id_load} [list [list $snapshot_8 D]] "ID bit 8"

# Collect the free spares of each kind
# A spare is free while its output is open and its inputs are on its
# cluster's tie net.
set notch [find_notch $block]
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand2|nor2|inv)_\d$} [$inst getName] -> cluster kind]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  set box [$inst getBBox]
  dict set free [$inst getName] [list [string toupper $kind] $cluster \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "ECO: [dict size $free] free spare gates"

# Place each gate on the free spare nearest to what it joins
# Gates are taken in order, inputs first, then a second pass moves each gate
# to a nearer free spare once its loads are known.
proc pin_point {inst pin} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc gate_points {gate} {
  lassign $gate name kind inputs output loads
  set points {}
  foreach input $inputs {
    if {[llength $input] == 2} {
      lappend points [pin_point {*}$input]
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
set placed {}
set taken {}
foreach gate $gates {
  set spare [nearest_spare [lindex $gate 1] [gate_points $gate] $taken]
  dict set placed [lindex $gate 3] $spare
  dict set taken $spare 1
}
foreach gate [lreverse $gates] {
  set output [lindex $gate 3]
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
foreach gate $gates {
  lassign $gate name kind inputs output loads function
  set spare [$block findInst [dict get $placed $output]]
  set out_net [odb::dbNet_create $block $output]
  touch $out_net
  set tie [[$spare findITerm A] getNet]
  $tie setDoNotTouch 0
  $spare setDoNotTouch 0
  touch $tie
  foreach pin {A B} input $inputs {
    if {$pin eq "B" && $kind eq "INV"} break
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    if {[llength $input] == 2} {
      set net [[[$block findInst [lindex $input 0]] findITerm [lindex $input 1]] getNet]
    } else {
      set net [$block findNet $input]
    }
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

# Check that every spare input is on a net
foreach gate $gates {
  set spare [$block findInst [dict get $placed [lindex $gate 3]]]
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
puts "ECO: [llength $gates] spares used, [dict size $touched] nets touched"

# Write the connected database and the nets to route
write_db $build/eco_1_open.odb
write_def $build/eco_1_open.def
set channel [open $build/eco_1_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Write the table of the spares used
set channel [open $build/reports/eco_1_spares.rst.new w]
puts $channel "Spares used by ECO 1 (written by eco/eco_1.tcl)\n"
puts $channel [format "%-28s %-18s %-8s %-11s %s" gate spare cluster region function]
foreach gate $gates {
  lassign $gate name kind inputs output loads function
  set spare [$block findInst [dict get $placed $output]]
  lassign [dict get $free [$spare getName]] spare_kind cluster x y
  puts $channel [format "%-28s %-18s %-8s %-11s %s" $name [[$spare getMaster] getName] $cluster \
    [l_region $block $notch $x $y] $function]
}
close $channel
file rename -force $build/reports/eco_1_spares.rst.new $build/reports/eco_1_spares.rst
puts "ECO: connection took [expr {[clock seconds] - $stage_start}] s"
