# expect: target at most 12.0 um
# Raise the north-west partition by six 48 nm steps, widening the west channel past 12 um
set block [ord::get_db_block]
set inst [$block findInst u_partition0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(0.288 * [$block getDbUnitsPerMicron])}]
