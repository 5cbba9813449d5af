# A deliberately bad lane: bank 0 turned to R0, so its pins face west

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank[^0-9]*0[^0-9]*u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
  }
}
write_db $::env(TURNED_ODB)
file copy -force [file join [file dirname $::env(CHECK_ODB)] floorplan.odb] \
  [file join [file dirname $::env(TURNED_ODB)] floorplan.odb]
