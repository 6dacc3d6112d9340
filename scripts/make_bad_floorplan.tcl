# Bad floorplan for the check

read_db build/flow/floorplan/floorplan.odb
set block [ord::get_db_block]

# Turn one state SRAM by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R90"
    break
  }
}

file mkdir build/flow/bad
write_db build/flow/bad/floorplan_r90.odb
