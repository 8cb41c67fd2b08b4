# Hold buffers on critical branches

# Tell hold buffers from other cells
proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Find the STA pin of an instance terminal
proc hold_sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

proc hold_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc hold_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# List the hold buffers from the top of the chain down to inst
proc hold_chain {inst} {
  set chain [list $inst]
  while 1 {
    set net [[hold_input [lindex $chain 0]] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![hold_buffer $driver] || $driver in $chain} break
    set chain [linsert $chain 0 $driver]
  }
  return $chain
}

# Find the worst path through a pin at one corner
# Returns the slack and the path points, or an empty list when no
# constrained path crosses the pin.
proc hold_worst_path {pin min_max scene} {
  set worst {}
  foreach path_end [find_timing_paths -through $pin -path_delay $min_max -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path_end points]]
    }
  }
  return $worst
}

proc hold_slack {pin min_max scene} {
  set worst [hold_worst_path $pin $min_max $scene]
  if {[llength $worst] == 0} {
    return 1e30
  }
  return [lindex $worst 0]
}

# Measure the delay from one pin to a later one on a path
proc hold_path_delay {points from to} {
  set start ""
  foreach point $points {
    set pin [get_property $point pin]
    if {$pin eq $from} {
      set start [get_property $point arrival]
    } elseif {$pin eq $to && $start ne ""} {
      return [expr {[get_property $point arrival] - $start}]
    }
  }
  return ""
}

# Estimate a load's hold slack at each corner once the chain above it is bypassed
# The delay counts from the input of the top chain buffer to the load, on
# the load's worst hold path at that corner. Returns {corner {slack estimate} ...}.
proc hold_bypass_slacks {load top} {
  set result {}
  foreach corner {slow fast} {
    set worst [hold_worst_path $load min $corner]
    if {[llength $worst] == 0} {
      dict set result $corner {1e30 1e30}
      continue
    }
    lassign $worst slack points
    set delay [hold_path_delay $points $top $load]
    if {$delay eq ""} {
      error "hold path through [get_full_name $load] misses [get_full_name $top]"
    }
    dict set result $corner [list $slack [expr {$slack - $delay}]]
  }
  return $result
}

# Measure setup slack at SS below a limit
# The pin's slack over both corners screens first, since it is never above
# the slow corner's and a path search per pin is slow. At or above the limit
# it returns 1e30.
proc hold_setup_slack {pin limit} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= $limit} {
    return 1e30
  }
  return [hold_slack $pin max slow]
}

# Find the critical loads of the hold buffers with more than one load
# Returns {buffer load ...} pairs for every load under setup_limit at SS.
proc hold_critical_loads {setup_limit} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_buffer $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [hold_loads $net]
    if {[llength $loads] + [llength [$net getBTerms]] < 2} continue
    if {[hold_setup_slack [hold_sta_pin $output] $setup_limit] >= $setup_limit} continue
    foreach load $loads {
      if {[hold_setup_slack [hold_sta_pin $load] $setup_limit] < $setup_limit} {
        lappend pairs $inst $load
      }
    }
  }
  return $pairs
}

proc hold_slacks_ok {pin hold_margin} {
  foreach corner {slow fast} {
    if {[hold_slack $pin min $corner] < $hold_margin} {
      return 0
    }
  }
  return 1
}

# Remove hold buffers left without loads, up their chains
proc hold_remove_idle {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![hold_buffer $inst]} continue
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$net ne "NULL" && ([llength [hold_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Name a new split cell that no instance or net has yet
proc hold_split_name {block} {
  if {![info exists ::hold_split_index]} {
    set ::hold_split_index 0
  }
  while 1 {
    set name "holdsplit[incr ::hold_split_index]"
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
      return $name
    }
  }
}

# Drive critical loads of shared hold buffers ahead of the buffers
# Call after repair_timing -hold and before detailed_placement, with
# parasitics loaded and the HB cells allowed. Each critical load moves to the
# highest net of its hold chain that keeps its hold at both corners at least
# hold_margin. A load that needs part of the chain gets its own delay cell
# (holdsplit*) placed at the load, driven from the top of the chain. Every
# change is timed at both corners and undone when hold drops below the
# margin or setup through the load does not improve. Buffers left without a
# load are removed.
proc move_hold_off_critical {setup_limit hold_margin} {
  set setup_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set pairs [hold_critical_loads $setup_limit]
  puts [format "hold_branches: %d critical loads on shared hold buffers, setup WNS %.1f ps at SS" \
    [expr {[llength $pairs] / 2}] $setup_before]

  set split_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
  set moved 0
  set split 0
  set undone 0
  set kept 0
  set block [ord::get_db_block]
  foreach {buffer load} $pairs {
    set pin [hold_sta_pin $load]
    set home [$load getNet]
    set setup [hold_slack $pin max slow]
    set chain [hold_chain $buffer]
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"

    # Try the chain's input nets from the top down
    set done 0
    foreach stage $chain {
      set target [[hold_input $stage] getNet]
      set estimate [hold_bypass_slacks $pin [hold_sta_pin [hold_input $stage]]]
      if {min([lindex [dict get $estimate slow] 1], [lindex [dict get $estimate fast] 1]) < $hold_margin} continue
      $load disconnect
      $load connect $target
      if {[hold_slacks_ok $pin $hold_margin] && [hold_slack $pin max slow] > $setup} {
        puts "hold_branches: $name moved ahead of [$stage getName]"
        incr moved
        set done 1
        break
      }
      $load disconnect
      $load connect $home
      incr undone
    }
    if {$done} continue

    # Give the load a smaller delay cell of its own
    set top [[hold_input [lindex $chain 0]] getNet]
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach cell $split_cells {
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "no master $cell"
      }
      set split_name [hold_split_name $block]
      set inst [odb::dbInst_create $block $master $split_name]
      set net [odb::dbNet_create $block "${split_name}_net"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $top
      [$inst findITerm Y] connect $net
      $load disconnect
      $load connect $net
      if {[hold_slacks_ok $pin $hold_margin] && [hold_slack $pin max slow] > $setup} {
        puts "hold_branches: $name split from [$buffer getName] with $cell"
        incr split
        set done 1
        break
      }
      $load disconnect
      $load connect $home
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr undone
    }
    if {!$done} {
      incr kept
    }
  }

  set removed [hold_remove_idle]
  set setup_after [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  puts [format "hold_branches: %d loads moved, %d split, %d trials undone, %d loads kept, %d idle hold buffers removed" \
    $moved $split $undone $kept $removed]
  puts [format "hold_branches: setup WNS at SS %.1f ps before, %.1f ps after" $setup_before $setup_after]
  return [list moved $moved split $split undone $undone kept $kept removed $removed \
    setup_before $setup_before setup_after $setup_after]
}

# Give each hold buffer the smallest delay cell that keeps its hold margin
# Hold repair takes HB4xp67 for nearly every buffer. Each step down gives the
# setup paths through the buffer its delay back, so a buffer steps down while
# the worst hold slack through it, over both corners, stays above the margin.
proc size_hold_cells {hold_margin} {
  set db [ord::get_db]
  set checked 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_buffer $inst]} continue
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
    incr checked
    set slack [get_property [hold_sta_pin [$inst getFirstOutput]] slack_min]
    if {$slack eq "" || $slack < $hold_margin + 5.0} continue
    set start $size
    while {$size > 1} {
      set previous [$inst getMaster]
      $inst swapMaster [$db findMaster HB[expr {$size - 1}]xp67_ASAP7_75t_$vt]
      set slack [get_property [hold_sta_pin [$inst getFirstOutput]] slack_min]
      if {$slack eq "" || $slack < $hold_margin} {
        $inst swapMaster $previous
        break
      }
      incr size -1
    }
    if {$size < $start} {
      incr resized
    }
  }
  puts "Hold cells: $resized of $checked sized down to keep $hold_margin ps of hold"
}
