# Timing model and parasitics of sched at one corner

# Load only this corner's views
# With several corners loaded, the fast model gets the slow clock-to-output.
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode '$mode', expected func or shift"
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
suppress_message STA 1212
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set views build/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
read_db $build/final/6_final.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/routing.tcl
file mkdir $views

# Extract the routed wires in function mode, and reuse them in shift
# Both modes share one extraction, so the shift session reads the SPEF that
# the function session of its corner wrote.
if {$mode eq "func"} {
  extract_routed $views/sched_$corner.spef $corner
  set name sched_$corner
} else {
  read_spef -corner $corner $views/sched_$corner.spef
  set name sched_shift_$corner
}

# Write the model without drivers or loads on the ports
# write_timing_model keeps the constraints' driving cells and 4 fF loads in its
# arcs, and the top then adds its own (up to 23 ps on an input arc and 11 ps on
# a clock to output arc at SS). set_load and set_driving_cell given after
# read_sdc have no effect here, so both are dropped while the constraints are
# read. The input arcs are then taken at an ideal transition.
set ::clock_tree_built 1
set ::timing_model 1
proc ::set_load {args} {}
proc ::set_driving_cell {args} {}
# Take a grade's core period from the environment
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set ::core_period $::env(CORE_PERIOD_PS)
}
read_sdc flow/sdc/$mode.sdc
write_timing_model -library_name $name -cell_name sched $views/$name.lib
puts "Model: $views/$name.lib ($mode mode, $process)"

# Find the earliest and latest arrival at each output, edge by edge
# write_timing_model keeps only the latest clock to output arrival, which hides
# hold at the top, so the early model moves each of those tables by the
# earliest less the latest arrival at its port. The derating that read_sdc
# gave is removed first, as write_timing_model leaves it out. This search
# warns a thousand times that clk and ring_clk have no common period, which
# concerns required times only, so the warning is silenced.
unset_timing_derate
suppress_message STA 1010
proc port_arrival {port edge delay} {
  set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set point [lindex [get_property $path points] end]
  return [list [get_property $point arrival] [get_name [get_property $path startpoint_clock]]]
}
set shifts {}
set moves {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set early [port_arrival $port $edge min]
    set late [port_arrival $port $edge max]

    # Skip an output that no register reaches, such as one held by case analysis
    if {$early eq "" && $late eq ""} continue
    lassign $early earliest clock
    lassign $late latest late_clock
    if {$early eq "" || $late eq "" || $clock ne $late_clock} {
      error "[get_full_name $port]: earliest $edge arrival '$early', latest '$late', not from one clock"
    }
    dict set shifts [get_full_name $port] $edge [list [expr {$earliest - $latest}] $clock]
    lappend moves [expr {$earliest - $latest}]
  }
}

# Write the early model as the late one with its clock to output tables moved
# Setup, hold and clock tree arcs stay as written. The hold values are already
# the largest over the port's paths, and both files keep the same arcs, so
# that a reader can pair them as the minimum and maximum library.
set channel [open $views/$name.lib]
set lines [split [read $channel] "\n"]
close $channel
set moved 0
set written {}
set kind ""
set table ""
foreach line $lines {
  if {[regexp {^library \((\w+)\) \{$} $line -> library]} {
    set line "library (${library}_early) \{"
  } elseif {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {related_pin : "(\w+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> kind]} {
  } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$kind eq "rising_edge" && $table in {cell_rise cell_fall}
            && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set edge [string range $table 5 end]
    if {![dict exists $shifts $pin $edge]} {
      error "$pin has a clock to output arc but no $edge arrival"
    }
    lassign [dict get $shifts $pin $edge] shift clock
    if {$clock ne $related} {
      error "$pin: the arc from $related was timed from clock $clock"
    }
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
    incr moved
  }
  lappend written $line
}
if {$moved != [llength $moves]} {
  error "moved $moved clock to output tables for [llength $moves] output edges with arrivals"
}
set channel [open $views/${name}_early.lib w]
puts -nonewline $channel [join $written "\n"]
close $channel
set range [lsort -real $moves]
puts [format "Model: %s, %d clock to output tables moved by %.1f to %.1f ps" \
  $views/${name}_early.lib $moved [lindex $range 0] [lindex $range end]]
