# Placement with one store macro mirrored

read_db build/sched/3_place.odb
set block [ord::get_db_block]

# Mirror store group 0 in place, so that its pins face away from the logic
set macro [$block findInst {u_store.g_macro\[0\].u_ram.u_macro}]
puts "mirrored_macro: mirroring [$macro getName] from [$macro getOrient] to MY"
$macro setPlacementStatus PLACED
$macro setLocationOrient MY
$macro setPlacementStatus FIRM

write_db build/sched/cases/mirrored_macro.odb
