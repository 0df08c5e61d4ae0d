read_db build/qce_engine/placed.odb
set block [ord::get_db_block]

# FIRST SRAM BY NAME
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
set sram [$block findInst [lindex [lsort $names] 0]]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus $status
puts "[$sram getName] turned to R180"

write_db build/qce_engine/placed.odb
