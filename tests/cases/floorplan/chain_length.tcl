# expect: over 500
# Join chain 1 behind chain 0 by feeding its first scan input from chain 0's scan output
set block [ord::get_db_block]
set tail [[$block findBTerm {scan_out[0]}] getNet]
set nets [list [[$block findBTerm {scan_in[1]}] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $tail
      set nets {}
      break
    }
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
