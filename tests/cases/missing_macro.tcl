# Placement without one demand macro

set database build/sched/final/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

# Remove bank 3's set B macro, leaving its nets open
set macro [$block findInst {g_pair\[3\].u_pair.u_ram_b.u_macro}]
if {$macro eq "NULL"} {
  error "no macro g_pair\[3\].u_pair.u_ram_b.u_macro in $database"
}
# Drop the wires to its pins too, since extraction stops on a wire to a missing pin
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
odb::dbInst_destroy $macro
file mkdir build/checks/cases
write_db build/checks/cases/missing_macro.odb
puts "missing_macro: wrote build/checks/cases/missing_macro.odb without g_pair\[3\].u_pair.u_ram_b.u_macro"
