# expect: planned MY
# Turn the first SRAM back to R0, so that its pins face the west edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
