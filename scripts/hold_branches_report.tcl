# Hold buffers on critical setup branches

source flow/scripts/libraries.tcl
set build build/sched
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set stage 5_3_eco
if {[info exists ::env(HOLD_STAGE)]} {
  set stage $::env(HOLD_STAGE)
}
set setup_limit 50.0
set hold_margin 15.0

proc fail {message} {
  puts "hold_branches_report: FAIL: $message"
  exit 1
}

proc note {message} {
  puts "hold_branches_report: $message"
}

foreach file [list $build/$stage.odb $build/reports/$stage.spef flow/sdc/flow.sdc flow/scripts/hold_branches.tcl] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Load the stage with its extracted wires
note "reading $build/$stage.odb"
read_db $build/$stage.odb
source $platform/setRC.tcl
source flow/scripts/procedures.tcl
source flow/scripts/hold_branches.tcl
note "reading $build/reports/$stage.spef at both corners"
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/$stage.spef
}
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
report_stage_timing $stage
set block [ord::get_db_block]

# Find the shared hold buffers on paths under the setup limit
set hold_count 0
set shared_count 0
set buffers {}
set chain_ends {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  incr hold_count
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "hold buffer [$inst getName] drives no net"
  }
  set net [$output getNet]
  set loads [hold_loads $net]
  set output_pin [hold_sta_pin $output]
  set setup [hold_setup_slack $output_pin $setup_limit]
  if {[llength $loads] + [llength [$net getBTerms]] < 2} {
    if {$setup < $setup_limit && [llength $loads] == 1 && ![hold_buffer [[lindex $loads 0] getInst]]} {
      lappend chain_ends [list $inst $setup]
    }
    continue
  }
  incr shared_count
  if {$setup >= $setup_limit} continue
  lappend buffers [list $inst $setup]
}
if {$hold_count == 0} {
  fail "no hold buffers in $build/$stage.odb"
}
note "$hold_count hold buffers, $shared_count with more than one load, [llength $buffers] of them under $setup_limit ps setup slack at SS"
note "[llength $chain_ends] unshared chain ends under $setup_limit ps setup slack at SS"

# Time every critical load with and without the chain
set rows {}
set details {}
set critical_count 0
set free_count 0
set margin_count 0
set need_count 0
foreach entry [lsort -real -index 1 $buffers] {
  lassign $entry inst setup
  set chain [hold_chain $inst]
  set top [hold_sta_pin [hold_input [lindex $chain 0]]]
  set input_pin [hold_sta_pin [hold_input $inst]]
  set output_pin [hold_sta_pin [$inst getFirstOutput]]
  set worst [hold_worst_path $output_pin max slow]
  if {[llength $worst] == 0} {
    fail "no setup path through [$inst getName] at SS"
  }
  set delay [hold_path_delay [lindex $worst 1] $input_pin $output_pin]
  set chain_delay [hold_path_delay [lindex $worst 1] $top $output_pin]
  if {$delay eq "" || $chain_delay eq ""} {
    fail "setup path through [$inst getName] misses the chain's pins"
  }

  set net [[$inst getFirstOutput] getNet]
  set loads [hold_loads $net]
  set critical 0
  set free 0
  set needs 0
  foreach load $loads {
    set pin [hold_sta_pin $load]
    set load_setup [hold_setup_slack $pin $setup_limit]
    if {$load_setup >= $setup_limit} continue
    incr critical
    set estimate [hold_bypass_slacks $pin $top]
    lassign [dict get $estimate fast] fast_hold fast_bypass
    lassign [dict get $estimate slow] slow_hold slow_bypass
    set lowest [expr {min($fast_bypass, $slow_bypass)}]
    if {$lowest < 0} {
      set verdict "needs it for hold"
      incr needs
      incr need_count
    } elseif {$lowest < $hold_margin} {
      set verdict "needs it for margin"
      incr needs
      incr margin_count
    } else {
      set verdict "free"
      incr free
      incr free_count
    }
    dict lappend details [$inst getName] [list [string map {\\ ""} [get_full_name $pin]] $load_setup $fast_hold $slow_hold $fast_bypass $slow_bypass $verdict]
  }
  incr critical_count $critical
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $delay [llength $chain] $chain_delay \
    [expr {[llength $loads] + [llength [$net getBTerms]]}] $critical $free $needs $setup]
  if {[llength $rows] % 25 == 0} {
    note "timed [llength $rows] of [llength $buffers] buffers"
  }
}
note "timed [llength $rows] buffers"

# Print the summary and the worst buffers
puts ""
puts "Shared hold buffers under $setup_limit ps setup slack at SS, run stage $stage of $build"
puts ""
puts [format "hold buffers %d, with more than one load %d, on paths under %.0f ps at SS %d" \
  $hold_count $shared_count $setup_limit [llength $rows]]
puts [format "critical loads %d: %d free to move, %d needing the chain for the %.0f ps margin, %d needing it for hold" \
  $critical_count $free_count $margin_count $hold_margin $need_count]
puts ""
set format "%-12s %-22s %8s %6s %9s %6s %9s %5s %6s %8s"
puts [format $format buffer master "SS ps" chain "chain ps" loads critical free needs "setup ps"]
foreach row [lrange $rows 0 19] {
  lassign $row name master delay length chain_delay loads critical free needs setup
  puts [format "%-12s %-22s %8.1f %6d %9.1f %6d %9d %5d %6d %8.1f" \
    $name $master $delay $length $chain_delay $loads $critical $free $needs $setup]
}
puts ""
puts "Critical loads of the worst buffers (hold and bypassed hold in ps)"
puts [format "%-12s %-52s %8s %8s %8s %8s %8s  %s" buffer load "setup" "hold FF" "hold SS" "byp FF" "byp SS" verdict]
foreach row [lrange $rows 0 19] {
  set name [lindex $row 0]
  if {![dict exists $details $name]} continue
  foreach detail [dict get $details $name] {
    lassign $detail pin load_setup fast_hold slow_hold fast_bypass slow_bypass verdict
    puts [format "%-12s %-52s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
      $name $pin $load_setup $fast_hold $slow_hold $fast_bypass $slow_bypass $verdict]
  }
}

# Time the unshared chains on critical paths at their single load
# Their delay can't move to another branch, so these rows only show whether
# the endpoint behind them still needs it.
note "timing [llength $chain_ends] unshared chains"
puts ""
puts "Unshared hold chains under $setup_limit ps setup slack at SS (ps)"
puts [format "%-12s %6s %9s %-52s %8s %8s %8s %8s %8s" "last buffer" chain "chain ps" load setup "hold FF" "hold SS" "byp FF" "byp SS"]
foreach entry [lsort -real -index 1 $chain_ends] {
  lassign $entry inst setup
  set chain [hold_chain $inst]
  set top [hold_sta_pin [hold_input [lindex $chain 0]]]
  set load [lindex [hold_loads [[$inst getFirstOutput] getNet]] 0]
  set pin [hold_sta_pin $load]
  set worst [hold_worst_path $pin max slow]
  if {[llength $worst] == 0} {
    fail "no setup path through [$inst getName] at SS"
  }
  set chain_delay [hold_path_delay [lindex $worst 1] $top $pin]
  if {$chain_delay eq ""} {
    fail "setup path through [$inst getName] misses the chain's pins"
  }
  set estimate [hold_bypass_slacks $pin $top]
  lassign [dict get $estimate fast] fast_hold fast_bypass
  lassign [dict get $estimate slow] slow_hold slow_bypass
  puts [format "%-12s %6d %9.1f %-52s %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] [llength $chain] $chain_delay \
    [string map {\\ ""} [get_full_name $pin]] [lindex $worst 0] $fast_hold $slow_hold $fast_bypass $slow_bypass]
}

# Collect the registers that launch each macro's write pins
note "tracing the write pins of the macros"
proc launch_registers {macro} {
  set registers {}
  set seen {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^(wen_in|waddr_in|wdata_in|wmask_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 0} {
    fail "macro [$macro getName] has no connected write pins"
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[dict size $seen] > 20000} {
        fail "write cone of [$macro getName] exceeds 20000 cells"
      }
      if {[$inst isBlock]} continue
      if {[sequential $inst]} {
        if {![string match ICG* [[$inst getMaster] getName]]} {
          lappend registers [string map {\\ ""} "[$inst getName]/CLK"]
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $registers
}

# Compare each macro's write clock with its launching registers
# The register latencies list only the macros' read clock, so the write clock
# is measured the same way, midway between its early and late arrival.
# Register names are compared without the escapes that the database keeps
# in bus-indexed instance names.
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
  dict set arrivals [string map {\\ ""} [get_full_name $pin]] $corners
}
set macro_rows {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set clock_pin [string map {\\ ""} "[$inst getName]/wclk"]
  set vertex [lindex [[hold_sta_pin [$inst findITerm wclk]] vertices] 0]
  set macro_clock [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $macro_clock clk slow] || ![dict exists $macro_clock clk fast]} {
    fail "no clock arrival at $clock_pin"
  }
  set registers [launch_registers $inst]
  if {[llength $registers] == 0} {
    fail "no register launches the write pins of [$inst getName]"
  }
  set row [list [string map {\\ ""} [$inst getName]] [llength $registers]]
  foreach corner {slow fast} {
    set sum 0.0
    foreach register $registers {
      if {![dict exists $arrivals $register $corner]} {
        fail "no $corner clock arrival at $register"
      }
      set sum [expr {$sum + 1e12 * [dict get $arrivals $register $corner]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set macro_arrival [expr {1e12 * [dict get $macro_clock clk $corner]}]
    lappend row $macro_arrival $mean [expr {$macro_arrival - $mean}]
  }
  lappend macro_rows $row
}
if {[llength $macro_rows] == 0} {
  fail "no macros in $build/$stage.odb"
}
note "[llength $macro_rows] macros traced"

puts ""
puts "Macro write clock against the mean clock arrival of its launching registers (ps)"
set format "%-34s %9s %8s %8s %8s %8s %8s %8s"
puts [format $format macro registers "wclk SS" "mean SS" "diff SS" "wclk FF" "mean FF" "diff FF"]
foreach row [lsort -index 0 -dictionary $macro_rows] {
  lassign $row name count slow_clock slow_mean slow_diff fast_clock fast_mean fast_diff
  puts [format "%-34s %9d %8.1f %8.1f %+8.1f %8.1f %8.1f %+8.1f" \
    $name $count $slow_clock $slow_mean $slow_diff $fast_clock $fast_mean $fast_diff]
}
note "done"
