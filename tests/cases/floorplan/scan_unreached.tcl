# expect: reach no scan flop
# Cut scan_in[2] off its chain by taking the first flop's scan input off the net
set block [ord::get_db_block]
set nets [list [[$block findBTerm {scan_in[2]}] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      set nets {}
      break
    }
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
