# Estimate against extracted wires

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
if {![info exists ::env(CORRELATION_DIR)] || $::env(CORRELATION_DIR) eq ""} {
  error "CORRELATION_DIR is not set"
}
set output $::env(CORRELATION_DIR)
set database $build/5_3_eco.odb
set extracted_spef $build/reports/5_3_eco.spef
foreach file [list $database $extracted_spef flow/sdc/flow.sdc] {
  if {![file readable $file]} {
    error "missing $file"
  }
}
file mkdir $output
set started [clock seconds]

proc progress {text} {
  puts [format "correlation %4d s: %s" [expr {[clock seconds] - $::started}] $text]
}

read_db $database
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
progress "read $database"

# Read one wire length report into a dict of net to total, vias and layers
proc read_lengths {file tool} {
  set lengths {}
  set channel [open $file]
  set header [split [string trim [gets $channel]]]
  set layers [lrange $header 5 end-1]
  while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[lindex $fields 0] ne "$tool:"} {
      error "unexpected line in $file: $line"
    }
    set per_layer {}
    foreach layer $layers value [lrange $fields 5 end-1] {
      if {$value > 0} {
        lappend per_layer [string range $layer 0 end-3] $value
      }
    }
    dict set lengths [string map {\\ ""} [lindex $fields 1]] [list [lindex $fields 2] [lindex $fields 4] $per_layer]
  }
  close $channel
  if {[dict size $lengths] == 0} {
    error "no net in $file"
  }
  return $lengths
}

# Note the routed length of every signal net by layer
set routed_file $output/routed_lengths.txt
grt::create_wl_report_file $routed_file 1
utl::redirectStringBegin
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  grt::report_net_wire_length $net 0 1 1 $routed_file
}
utl::redirectStringEnd
set routed [read_lengths $routed_file drt]
progress "routed lengths of [dict size $routed] nets"

# Drop the signal wires in this session only
# The global router skips every net that already has a wire, and on this
# database it then routes nothing. The database is never written back.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route as the global route stage does
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $output/congestion.rpt
progress "global route done"

# Note the global route length of every routed net by layer
set guide_file $output/guide_lengths.txt
grt::create_wl_report_file $guide_file 1
utl::redirectStringBegin
foreach net [$block getNets] {
  if {![dict exists $routed [string map {\\ ""} [$net getName]]]} continue
  grt::report_net_wire_length $net 1 0 1 $guide_file
}
utl::redirectStringEnd
set guided [read_lengths $guide_file grt]
progress "global route lengths of [dict size $guided] nets"

# Time the estimate
# The SPEF of the estimate is written once per corner, with the corner's name
# added to the file name.
estimate_parasitics -global_routing -spef_file $output/estimate.spef
set estimate_spef $output/estimate_slow.spef
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
report_stage_timing estimate
set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]

# Pins and arrivals of one path
proc path_points {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return $points
}

# Worst endpoints of one check, with their slack and path
# The points are read here, because the next search frees these paths.
proc worst_endpoints {path_delay scene count} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene \
                      -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end slack] [get_property $path_end endpoint] [path_points $path_end]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
  if {[llength $ends] < $count} {
    error "only [llength $ends] $path_delay endpoints at $scene, $count wanted"
  }
  return $ends
}

# Slack of the worst path to each given endpoint
proc endpoint_slacks {pins path_delay scene} {
  set slacks {}
  foreach path_end [find_timing_paths -to $pins -path_delay $path_delay -scenes $scene \
                      -group_path_count [expr {10 * [llength $pins]}] -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  foreach pin $pins {
    if {![dict exists $slacks [get_full_name $pin]]} {
      error "no $path_delay path to [get_full_name $pin]"
    }
  }
  return $slacks
}

# Pins at the slow corner with their slew limit and slew
proc slew_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes slow -max_count 20000 -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  set table 0
  foreach line [split $text \n] {
    if {[string match ---* $line]} {
      set table 1
      continue
    }
    if {!$table || [string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
      error "unparsed slew line: $line"
    }
    dict set pins $pin [list $limit $slew]
  }
  if {[dict size $pins] == 0} {
    error "no pin in the slew report"
  }
  lassign [lindex [dict values $pins] end] limit slew
  if {[dict size $pins] == 20000 && $slew >= 0.8 * $limit} {
    error "slew report ends within 20% of the limit, raise its count"
  }
  return $pins
}

# Slew of every pin and port at the slow corner
proc pin_slews {scene} {
  set slews {}
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    set pin [sta::find_pin [get_full_name $port]]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set worst ""
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [list $scene] max false 6]
        if {[string is double -strict $text] && ($worst eq "" || $text > $worst)} {
          set worst $text
        }
      }
    }
    if {$worst ne ""} {
      dict set slews [get_full_name $pin] $worst
    }
  }
  return $slews
}

# Load of a pin's net at the slow corner in fF
proc net_load {pin_name scene} {
  set net [[sta::find_pin $pin_name] net]
  return [list [get_full_name $net] [expr {1e15 * [$net capacitance $scene max]}]]
}

# Record one view's slack and slew
proc record_view {view} {
  global slow_scene setup_pins hold_pins
  upvar #0 figures figures
  dict set figures $view setup [endpoint_slacks $setup_pins max slow]
  dict set figures $view hold [endpoint_slacks $hold_pins min fast]
  dict set figures $view slew_report [slew_report]
  dict set figures $view slews [pin_slews $slow_scene]
  progress "$view: [dict size [dict get $figures $view slews]] pin slews"
}

# Pick the endpoints on the estimate
set setup_ends [worst_endpoints max slow 200]
set hold_ends [worst_endpoints min fast 200]
set setup_pins [lmap entry $setup_ends {lindex $entry 1}]
set hold_pins [lmap entry $hold_ends {lindex $entry 1}]
set estimate_paths {}
foreach entry $setup_ends {
  dict set estimate_paths [get_full_name [lindex $entry 1]] [lindex $entry 2]
}
set figures {}
record_view estimate
progress "estimate: [llength $setup_pins] setup and [llength $hold_pins] hold endpoints"

# Note every net's load on the estimate
set estimate_loads {}
foreach net [get_nets *] {
  dict set estimate_loads [get_full_name $net] [expr {1e15 * [$net capacitance $slow_scene max]}]
}

# Time the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $extracted_spef
}
report_stage_timing extracted
record_view extracted

# Follow each estimate path through the same pins on the extracted wires
# The driver of the first stage is left out, so that a path from a register
# needs no -from on its output pin.
proc same_path {points} {
  set throughs {}
  foreach point [lrange $points 1 end-1] {
    lappend throughs -through [lindex $point 0]
  }
  set path_ends [find_timing_paths {*}$throughs -to [lindex $points end 0] \
                   -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] != 1} {
    error "path to [get_full_name [lindex $points end 0]] not found on the extracted wires"
  }
  return [path_points [lindex $path_ends 0]]
}

# Statistics of a list of differences
# The 95th percentile is taken on the adverse side, so low for slack and high
# for slew, and worst is the adverse extreme.
proc spread {values adverse} {
  set count [llength $values]
  if {$count == 0} {
    error "empty set"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  set deviation [expr {$count > 1 ? sqrt($sum / ($count - 1)) : 0.0}]
  set middle [expr {$count / 2}]
  set median [expr {$count % 2 ? [lindex $sorted $middle] : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  if {$adverse eq "low"} {
    set p95 [lindex $sorted [expr {int(ceil(0.05 * $count)) - 1}]]
    set worst [lindex $sorted 0]
  } else {
    set p95 [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]]
    set worst [lindex $sorted end]
  }
  return [list $count $mean $median $deviation $p95 $worst]
}

set summary {}
proc summarize {name unit adverse values} {
  upvar #0 summary summary
  lassign [spread $values $adverse] count mean median deviation p95 worst
  set line [format "%-22s %4d  mean %+7.2f  median %+7.2f  sd %6.2f  p95 %+7.2f  worst %+7.2f %s" \
              $name $count $mean $median $deviation $p95 $worst $unit]
  lappend summary $line
  progress $line
}

proc write_csv {file header rows} {
  set channel [open $file w]
  puts $channel [join $header ,]
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
}

# Compare slack at the same endpoints
foreach check {setup hold} pins [list $setup_pins $hold_pins] {
  set rows {}
  set differences {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set estimate [dict get $figures estimate $check $name]
    set extracted [dict get $figures extracted $check $name]
    set difference [expr {$extracted - $estimate}]
    lappend rows [list $name [format %.2f $estimate] [format %.2f $extracted] [format %.2f $difference]]
    lappend differences $difference
  }
  write_csv $output/$check.csv {endpoint estimate_ps extracted_ps difference_ps} $rows
  summarize "$check slack" ps low $differences
}

# Compare slew at every pin within 20% of its limit in either view
set slew_pins {}
foreach view {estimate extracted} {
  dict for {pin entry} [dict get $figures $view slew_report] {
    lassign $entry limit slew
    if {$slew < 0.8 * $limit} continue
    if {[dict exists $slew_pins $pin]} {
      dict set slew_pins $pin [list $limit both]
    } else {
      dict set slew_pins $pin [list $limit $view]
    }
  }
}
set rows {}
set differences {}
set load_differences {}
set slew_differences {}
set listed_differences {}
set slew_ranking {}
dict for {pin entry} $slew_pins {
  lassign $entry limit listed
  foreach view {estimate extracted} {
    if {![dict exists $figures $view slews $pin]} {
      error "no $view slew at $pin"
    }
  }
  set estimate [dict get $figures estimate slews $pin]
  set extracted [dict get $figures extracted slews $pin]
  set difference [expr {$extracted - $estimate}]
  lassign [net_load $pin $slow_scene] net extracted_load
  if {![dict exists $estimate_loads $net]} {
    error "no estimate load for $net"
  }
  set estimate_load [dict get $estimate_loads $net]
  set load_difference [expr {100.0 * ($extracted_load - $estimate_load) / $estimate_load}]
  lappend load_differences $load_difference
  lappend rows [list $pin $net $listed [format %.1f $limit] [format %.2f $estimate] [format %.2f $extracted] \
                  [format %.2f $difference] [format %.2f $estimate_load] [format %.2f $extracted_load] \
                  [format %.1f $load_difference]]
  lappend slew_differences $difference
  lappend differences [expr {100.0 * $difference / $limit}]
  dict lappend listed_differences $listed $difference
  lappend slew_ranking [list $extracted $pin $net]
}
write_csv $output/slew.csv {pin net listed_by limit_ps estimate_ps extracted_ps difference_ps estimate_load_ff extracted_load_ff load_difference_pct} $rows
summarize "slew" ps high $slew_differences
summarize "slew (% of limit)" % high $differences
foreach listed {estimate both extracted} {
  if {[dict exists $listed_differences $listed]} {
    summarize "slew, near on $listed" ps high [dict get $listed_differences $listed]
  }
}
summarize "near-limit net load" % high $load_differences

# Sum wire capacitance in fF and resistance in ohm per net from a SPEF
proc read_spef_nets {file} {
  set channel [open $file]
  set farads ""
  set ohms ""
  set names {}
  set nets {}
  set current ""
  set in_res 0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      if {$in_res && [llength $line] == 4} {
        dict set nets $current resistance [expr {[dict get $nets $current resistance] + $ohms * [lindex $line 3]}]
      }
      continue
    }
    set keyword [lindex $line 0]
    if {$keyword eq "*D_NET"} {
      set current [string map {\\ ""} [lindex $line 1]]
      if {[dict exists $names $current]} {
        set current [dict get $names $current]
      }
      dict set nets $current [dict create capacitance [expr {1e15 * $farads * [lindex $line 2]}] resistance 0.0]
      set in_res 0
    } elseif {$keyword eq "*RES"} {
      set in_res 1
    } elseif {$keyword in {*CONN *CAP *END}} {
      set in_res 0
    } elseif {[regexp {^\*[0-9]+$} $keyword] && [llength $line] == 2} {
      dict set names $keyword [string map {\\ ""} [lindex $line 1]]
    } elseif {$keyword eq "*C_UNIT"} {
      set farads [expr {[lindex $line 1] * [dict get {PF 1e-12 FF 1e-15} [lindex $line 2]]}]
    } elseif {$keyword eq "*R_UNIT"} {
      set ohms [expr {[lindex $line 1] * [dict get {OHM 1 KOHM 1e3} [lindex $line 2]]}]
    }
  }
  close $channel
  if {$farads eq "" || $ohms eq "" || [dict size $nets] == 0} {
    error "no units or no net in $file"
  }
  return $nets
}

# Pick the nets behind the spread
# These are the nets of the 20 worst slew pins on the extracted wires, the nets
# whose stage delay grew most on the 20 setup paths that lost most slack, and
# the net driven by place6855.
set causes {}
foreach entry [lrange [lsort -real -decreasing -index 0 $slew_ranking] 0 19] {
  dict set causes [lindex $entry 2] "slew at [lindex $entry 1]"
}
set slack_loss {}
dict for {name slack} [dict get $figures extracted setup] {
  lappend slack_loss [list [expr {$slack - [dict get $figures estimate setup $name]}] $name]
}
set stage_growth {}
foreach entry [lrange [lsort -real -index 0 $slack_loss] 0 19] {
  set endpoint [lindex $entry 1]
  set estimate_points [dict get $estimate_paths $endpoint]
  set extracted_points [same_path $estimate_points]
  if {[llength $extracted_points] != [llength $estimate_points]} {
    error "path to $endpoint changed its length on the extracted wires"
  }
  set data_growth [expr {([lindex $extracted_points end 1] - [lindex $extracted_points 0 1]) \
                           - ([lindex $estimate_points end 1] - [lindex $estimate_points 0 1])}]
  puts [format "setup path to %s: slack %+.1f ps, data path after its first pin %+.1f ps, launch and capture %+.1f ps" \
          $endpoint [lindex $entry 0] $data_growth [expr {-[lindex $entry 0] - $data_growth}]]
  # Count a stage from a driver's input pin to the next cell's input pin
  for {set index 1} {$index + 2 < [llength $estimate_points]} {incr index 2} {
    set input [lindex $estimate_points $index 0]
    set load [lindex $estimate_points $index+2 0]
    set estimate [expr {[lindex $estimate_points $index+2 1] - [lindex $estimate_points $index 1]}]
    set extracted [expr {[lindex $extracted_points $index+2 1] - [lindex $extracted_points $index 1]}]
    if {![$input is_load] || ![$load is_load]} {
      error "stage [get_full_name $input] to [get_full_name $load] on the path to $endpoint is not between inputs"
    }
    set net [get_full_name [$load net]]
    lappend stage_growth [list [expr {$extracted - $estimate}] $net $endpoint $estimate $extracted]
  }
}
set stage_rows {}
set picked 0
foreach entry [lsort -real -decreasing -index 0 $stage_growth] {
  lassign $entry growth net endpoint estimate extracted
  lappend stage_rows [list $net $endpoint [format %.2f $estimate] [format %.2f $extracted] [format %.2f $growth]]
  if {$picked < 20 && $growth > 0 && ![dict exists $causes $net]} {
    dict set causes $net [format "stage +%.1f ps to %s" $growth $endpoint]
    incr picked
  }
}
write_csv $output/setup_stages.csv {net endpoint estimate_ps extracted_ps difference_ps} $stage_rows
set place_net [get_full_name [[sta::find_pin place6855/Y] net]]
dict set causes $place_net "driven by place6855"
progress "[dict size $causes] nets to explain"

set estimate_nets [read_spef_nets $estimate_spef]
set extracted_nets [read_spef_nets $extracted_spef]
progress "read both SPEFs"

# Compare guide and routed length, layers and RC of the picked nets
proc layer_text {per_layer} {
  return [join [lmap {layer value} $per_layer {format "%s %.1f" $layer $value}] " "]
}
set rows {}
foreach net [dict keys $causes] {
  foreach {view source} [list guide $guided routed $routed] {
    if {![dict exists $source $net]} {
      error "no $view length for $net"
    }
  }
  lassign [dict get $guided $net] guide_length guide_vias guide_layers
  lassign [dict get $routed $net] routed_length routed_vias routed_layers
  foreach view {estimate extracted} {
    if {![dict exists [set ${view}_nets] $net]} {
      error "$net is missing from the $view SPEF"
    }
  }
  set estimate_c [dict get $estimate_nets $net capacitance]
  set extracted_c [dict get $extracted_nets $net capacitance]
  set estimate_r [dict get $estimate_nets $net resistance]
  set extracted_r [dict get $extracted_nets $net resistance]
  set row [list $net [dict get $causes $net] $guide_length $routed_length \
             [format %.2f [expr {$routed_length / max($guide_length, 0.001)}]] \
             $guide_vias $routed_vias "[layer_text $guide_layers]" "[layer_text $routed_layers]" \
             [format %.2f $estimate_c] [format %.2f $extracted_c] \
             [format %.1f $estimate_r] [format %.1f $extracted_r] \
             [format %.4f [expr {$estimate_c / max($guide_length, 0.001)}]] \
             [format %.4f [expr {$extracted_c / max($routed_length, 0.001)}]]]
  lappend rows $row
  puts [format "net %-24s guide %6.1f um  routed %6.1f um  C %6.2f / %6.2f fF  R %7.1f / %7.1f ohm  (%s)" \
          $net $guide_length $routed_length $estimate_c $extracted_c $estimate_r $extracted_r [dict get $causes $net]]
  puts "    guide layers  [layer_text $guide_layers]"
  puts "    routed layers [layer_text $routed_layers]"
}
write_csv $output/nets.csv {net reason guide_um routed_um routed_over_guide guide_vias routed_vias \
  guide_layers routed_layers estimate_wire_ff extracted_wire_ff estimate_ohm extracted_ohm \
  estimate_ff_per_um extracted_ff_per_um} $rows

# Show the place6855 net in both views
foreach pin [lmap pin [get_pins -of_objects [get_nets $place_net]] {get_full_name $pin}] {
  puts [format "place6855 net pin %-12s slew %7.2f ps estimate, %7.2f ps extracted" $pin \
          [dict get $figures estimate slews $pin] [dict get $figures extracted slews $pin]]
}

# Compare wire capacitance and length over every net
set rows {}
set cap_differences {}
set length_differences {}
set cap_ratios {}
dict for {net entry} $extracted_nets {
  if {![dict exists $estimate_nets $net] || ![dict exists $guided $net] || ![dict exists $routed $net]} continue
  set estimate_c [dict get $estimate_nets $net capacitance]
  set extracted_c [dict get $extracted_nets $net capacitance]
  set guide_length [lindex [dict get $guided $net] 0]
  set routed_length [lindex [dict get $routed $net] 0]
  lappend rows [list $net $guide_length $routed_length [format %.3f $estimate_c] [format %.3f $extracted_c]]
  # Leave out short nets, whose ratios are noise
  if {$estimate_c >= 5.0} {
    lappend cap_differences [expr {100.0 * ($extracted_c - $estimate_c) / $estimate_c}]
  }
  if {$guide_length >= 20.0 && $routed_length > 0} {
    lappend length_differences [expr {100.0 * ($routed_length - $guide_length) / $guide_length}]
    lappend cap_ratios [expr {100.0 * (($extracted_c / $routed_length) / ($estimate_c / $guide_length) - 1.0)}]
  }
}
write_csv $output/net_wires.csv {net guide_um routed_um estimate_wire_ff extracted_wire_ff} $rows
summarize "wire cap, nets >= 5 fF" % high $cap_differences
summarize "length, nets >= 20 um" % high $length_differences
summarize "fF per um, >= 20 um" % high $cap_ratios

# Find the RC per micron of nets that run mostly on one layer
# Resistance includes the vias, so it runs a little over the layer's own figure.
set per_layer {}
foreach {view lengths parasitics} [list estimate $guided $estimate_nets extracted $routed $extracted_nets] {
  dict for {net entry} $lengths {
    lassign $entry length vias layers
    if {$length < 20.0 || ![dict exists $parasitics $net]} continue
    foreach {layer value} $layers {
      if {$value >= 0.9 * $length} {
        dict lappend per_layer "$layer $view" [list \
          [expr {[dict get $parasitics $net capacitance] / $length}] \
          [expr {[dict get $parasitics $net resistance] / $length}]]
      }
    }
  }
}
proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  return [lindex $sorted $middle]
}
foreach key [lsort [dict keys $per_layer]] {
  set entries [dict get $per_layer $key]
  set line [format "%-13s %5d nets  median %.4f fF/um  %.1f ohm/um" $key [llength $entries] \
              [median [lmap entry $entries {lindex $entry 0}]] [median [lmap entry $entries {lindex $entry 1}]]]
  lappend summary $line
  progress $line
}

# Sum guide and routed length by layer
set layer_lengths {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  dict set layer_lengths $layer {guide 0.0 routed 0.0}
}
foreach {view source} [list guide $guided routed $routed] {
  dict for {net entry} $source {
    foreach {layer value} [lindex $entry 2] {
      dict set layer_lengths $layer $view [expr {[dict get $layer_lengths $layer $view] + $value}]
    }
  }
}
dict for {layer lengths} $layer_lengths {
  if {[dict get $lengths guide] == 0 && [dict get $lengths routed] == 0} continue
  set line [format "%-4s guide %9.0f um  routed %9.0f um" $layer [dict get $lengths guide] [dict get $lengths routed]]
  lappend summary $line
  progress $line
}

# Print the summary
set channel [open $output/summary.txt w]
puts $channel "Differences are extracted minus estimate. Negative slack means the extracted wires are worse."
puts $channel "Positive slew, load, capacitance and length mean the extracted or routed figure is higher."
puts $channel "p95 is taken on the adverse side: 5th percentile for slack, 95th for the others."
foreach line $summary {
  puts $channel $line
}
close $channel
puts "Summary (extracted - estimate; slack < 0 and slew > 0 mean the extraction is worse)"
foreach line $summary {
  puts "  $line"
}
progress "done, tables in $output"
