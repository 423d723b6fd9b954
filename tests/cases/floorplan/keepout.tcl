# expect: keep-out
# Move one standard cell against the east side of the first SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 500}] [expr {[$box yMin] + 2700}]
    break
  }
}
