# expect: on the north edge
# Move one load_data pin to the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {load_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 20000 [expr {[$die yMax] - 240}] 20024 [$die yMax]
