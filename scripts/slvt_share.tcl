# SLVT share of sched

set database build/sched/final/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
  puts "slvt_share: FAIL: SLVT_LIMIT '$limit' is not a percentage"
  exit 1
}
if {![file exists $database]} {
  puts "slvt_share: FAIL: no database $database"
  exit 1
}
puts "slvt_share: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the standard cells by flavour
# Taps, fill and decaps are physical only, and the macros have no flavour.
set cells {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set skipped {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr skipped [expr {[$master isBlock] ? "macro" : [regsub {x.*$|_ASAP7.*$} $name ""]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr cells $vt
  dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Report
dict for {kind count} $skipped {
  puts [format "slvt_share: left out %6d %s" $count $kind]
}
set total [tcl::mathop::+ {*}[dict values $cells]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {$total == 0} {
  puts "slvt_share: FAIL: no standard cells in $database"
  exit 1
}
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts [format "slvt_share: %-4s %6d cells %5.1f%%, %8.1f um2 %5.1f%%" $label [dict get $cells $vt] \
    [expr {100.0 * [dict get $cells $vt] / $total}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
puts [format "slvt_share: all  %6d cells, %8.1f um2" $total $total_area]
if {[llength $unknown] > 0} {
  puts "slvt_share: FAIL: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
set share [expr {100.0 * [dict get $cells SL] / $total}]
if {$share > $limit} {
  puts [format "slvt_share: FAIL: SLVT is %.1f%% of the cells, above %.1f%%" $share $limit]
  exit 1
}
puts [format "slvt_share: pass, SLVT is %.1f%% of the cells, at most %.1f%%" $share $limit]
