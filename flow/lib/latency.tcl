# Write the mean clock arrival of the level's registers at one corner, in ps, to a file of its own, from the
# same measure as the port budgets (the sign-off's sdc.tcl, which the SDC sources)
proc write_clock_latency {path corner} {
  set latency [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $corner]
  if {$latency <= 0} {
    utl::error FLW 61 "no propagated clock arrival at the registers to write to $path"
  }
  set handle [open $path w]
  puts $handle [format "%.1f" $latency]
  close $handle
  puts [format "flow: registers' mean clock arrival %.1f ps at %s, written to %s" $latency $corner $path]
}

# Give every input pin of a level's view, the clock pins aside, a transition limit in ps. The view's
# constraints are scalars, taken with the level's own SDC driver at each input, so they hold for an input
# slew near that driver's; the limit makes the level above keep its drive within the range where they do.
proc limit_input_transition {path ps} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set count 0
  set length [llength $lines]
  for {set i 0} {$i < $length} {incr i} {
    set line [lindex $lines $i]
    lappend out $line
    if {[string trim $line] ne "direction : input;"} {
      continue
    }
    if {[string trim [lindex $lines [expr {$i + 1}]]] eq "clock : true;"} {
      continue
    }
    regexp {^(\s*)} $line -> indent
    lappend out "${indent}max_transition : $ps;"
    incr count
  }
  if {!$count} {
    utl::error FLW 65 "no input pin in $path to give a transition limit"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "flow: $count input pins of $path limited to a $ps ps transition"
}
