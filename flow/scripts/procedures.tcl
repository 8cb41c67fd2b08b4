# Stage procedures

# Tell flops, latches, clock gates and macros from logic
proc sequential {inst} {
  return [expr {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}

# Print skew, insertion delay and slew at the register and macro clock pins,
# and how far the port registers stand from their clock's mean arrival
proc report_clock_tree {file} {
  set report [open $file w]
  set periods [list clk $::core_period ring_clk 8000]
  set latencies [::clock_arrival::latencies {}]

  # Collect the registers on port paths, through combinational cells
  set port_registers {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk ring_clk scan_en test_mode} || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[sequential $inst]} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[sequential $inst]} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }

  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      set cell [get_cells -of_objects $pin]
      set kind [expr {[[sta::sta_to_db_inst $cell] isBlock] ? "macro" : "register"}]
      set port [dict exists $port_registers [[sta::sta_to_db_inst $cell] getName]]
      dict for {corner seconds} $corners {
        dict lappend times $corner $kind [expr {1e12 * $seconds}]
        if {$port && $kind eq "register"} {
          dict lappend times $corner port [expr {1e12 * $seconds}]
        }
      }
    }
    set period [dict get $periods $clock]
    set window [expr {max(0.05 * $period, 30.0)}]
    dict for {corner values} $times {
      set groups {}
      foreach {kind value} $values {
        dict lappend groups $kind $value
      }
      set registers [dict get $groups register]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      puts $report [format "%-8s %-4s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $clock $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
      if {[dict exists $groups macro]} {
        set macros [dict get $groups macro]
        set low [tcl::mathfunc::min {*}$macros]
        set high [tcl::mathfunc::max {*}$macros]
        puts $report [format "%-8s %-4s macro pins %4d  insertion %6.1f to %6.1f ps, from mean %+6.1f to %+6.1f ps" \
          $clock $corner [llength $macros] $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
      }
      if {[dict exists $groups port]} {
        set ports [dict get $groups port]
        set spread 0.0
        foreach value $ports {
          set spread [expr {max($spread, abs($value - $mean))}]
        }
        puts $report [format "%-8s %-4s port registers %d, farthest %.1f ps from mean (window %.1f ps): %s" \
          $clock $corner [llength $ports] $spread $window [expr {$spread <= $window ? "within" : "OUTSIDE"}]]
      }
    }
  }

  # Find the slowest clock pin transition
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "max clock pin slew %.1f ps at %s (limit 60 ps)" $worst $worst_pin]
  close $report

  set channel [open $file]
  puts [read $channel]
  close $channel
}

# Print worst and total slack at both corners
proc report_stage_timing {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
