# Port arcs of sched, from the block or from its model

proc fail {message} {
  puts "check_views: FAIL: $message"
  exit 1
}

foreach variable {CHECK_SIDE CORNER VIEWS CHECK_ARCS CHECK_RESULT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set side $::env(CHECK_SIDE)
set corner $::env(CORNER)
set views $::env(VIEWS)
if {$side ni {block model}} {
  fail "CHECK_SIDE '$side' is neither block nor model"
}
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "unknown corner '$corner'"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set model $views/sched_$corner.lib
set early_model $views/sched_${corner}_early.lib
set spef $views/sched_$corner.spef

# Read the block with this corner's cells and the extracted wires
if {$side eq "block"} {
  set build build/sched
  if {[info exists ::env(BUILD)]} {
    set build $::env(BUILD)
  }
  set database $build/final/6_final.odb
  foreach path [list $database $spef] {
    if {![file readable $path]} {
      fail "can't read $path"
    }
  }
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
      read_liberty $library/asap7sc7p5t_$name
    }
  }
  read_liberty $library/fakeregfile_64x64.lib
  read_liberty $library/fakeregfile_128x64.lib
  puts "check_views: reading $database"
  read_db $database
  puts "check_views: reading $spef"
  if {[catch {read_spef $spef} message]} {
    fail "can't read $spef: $message"
  }
}

# Read the models inside a wrapper, with the driver cell of the ports
# This side runs in sta, since OpenROAD links a netlist only onto a technology.
# The late model is the maximum library and the early model the minimum one.
if {$side eq "model"} {
  if {![info exists ::env(CHECK_WRAPPER)]} {
    fail "CHECK_WRAPPER is not set"
  }
  foreach path [list $model $early_model $::env(CHECK_WRAPPER)] {
    if {![file readable $path]} {
      fail "can't read $path"
    }
  }
  define_corners $corner
  read_liberty $library/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  foreach {path bound} [list $model -max $early_model -min] {
    puts "check_views: reading $path ($bound)"
    if {[catch {read_liberty $bound $path} message]} {
      fail "can't read $path: $message"
    }
  }
  read_verilog $::env(CHECK_WRAPPER)
  link_design sched_wrapper
}

# Time every port from its clock's edge, without margins
# The model is written without derating, uncertainty, port delays, drivers or
# loads, so these constraints are the same on both sides.

# Take the core period of a grade from CORE_PERIOD_PS
set core_period 1176
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  fail "CORE_PERIOD_PS '$core_period' is not a positive number of ps"
}
set periods [list clk $core_period ring_clk 8000]

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 4 [all_outputs]
proc port_clock {port} {
  if {[string match {ring_*} [get_full_name $port]] || [get_full_name $port] in {scan_in[8] scan_out[8]}} {
    return ring_clk
  }
  return clk
}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {scan_en test_mode}} continue
  set_input_delay 0 -clock [port_clock $port] $port
}
foreach port [all_outputs] {
  set_output_delay 0 -clock [port_clock $port] $port
}

# Measure each arc as its Liberty value
# Setup is the period less the slack, hold the negated slack, and a clock to
# output arc the latest arrival at the port, or the earliest for early.
proc measure_arcs {arcs drive result} {
  global corner side periods
  foreach arc $arcs {
    lassign $arc name kind
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      fail "no port $name"
    }
    set period [dict get $periods [port_clock $port]]
    switch $kind {
      setup {set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]}
      hold {set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]}
      output {set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]}
      early {set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]}
      default {fail "unknown arc kind '$kind' for $name"}
    }
    if {[llength $paths] == 0} {
      fail "no $kind path at $name on the $side side"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' of $name $kind is not a number"
    }
    switch $kind {
      hold {set value [expr {-$slack}]}
      early {set value $slack}
      default {set value [expr {$period - $slack}]}
    }

    # Name the register or macro at the far end of the path
    set far [get_property $path [expr {$kind in {output early} ? "startpoint" : "endpoint"}]]
    set cell [get_cells -quiet -of_objects $far]
    if {[llength $cell] == 1} {
      set far_end "[get_property $cell ref_name]/[get_property $far lib_pin_name]"
    } else {
      set far_end [get_full_name $far]
    }
    puts $result [format "arc %s %s %s %s %s %.2f %s" $corner $side $drive $name $kind $value $far_end]
    puts [format "check_views: %s %-8s %-6s %-16s %-6s %8.2f ps  %s" $side $corner $drive $name $kind $value $far_end]
  }
}

set channel [open $env(CHECK_ARCS)]
set arcs [split [string trim [read $channel]] "\n"]
close $channel
set result [open $env(CHECK_RESULT) w]

# Drive the inputs ideally, as the model was written, then from a buffer
measure_arcs $arcs ideal $result

# Record the earliest and latest arrival at every output
set outputs 0
foreach port [all_outputs] {
  set period [dict get $periods [port_clock $port]]
  foreach {kind delay} {early min late max} {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $delay path to [get_full_name $port] on the $side side"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      fail "$kind slack '$slack' of [get_full_name $port] is not a number"
    }
    set arrival [expr {$kind eq "early" ? $slack : $period - $slack}]
    puts $result [format "%s %s %s %s %.2f" $kind $corner $side [get_full_name $port] $arrival]
  }
  incr outputs
}
puts "check_views: earliest and latest arrivals at $outputs outputs on the $side side"
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
measure_arcs $arcs buffer $result

# Count the port paths that start or end at a register file
if {$side eq "block"} {
  set macros [get_cells -filter "ref_name =~ fakeregfile*"]
  if {[llength $macros] == 0} {
    fail "no register-file macros in $database"
  }
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set into [find_timing_paths -from [all_inputs -no_clocks] -to $macro_inputs -path_delay min_max -group_path_count 10]
  set out_of [find_timing_paths -from $macros -to [all_outputs] -path_delay min_max -group_path_count 10]
  puts $result [format "macros %s %d %d %d" $corner [llength $macros] [llength $into] [llength $out_of]]
  puts "check_views: [llength $into] port paths into and [llength $out_of] out of [llength $macros] register files"
}
close $result
puts "check_views: [llength $arcs] arcs measured twice on the $side side at the $corner corner"
