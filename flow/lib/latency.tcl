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

# Give the named input pins of a level's view a transition limit each, in ps (a dict of pin and limit). The
# view's constraints are scalars, taken with the level's own SDC driver at each input, so they hold for an
# input slew near that driver's; a limit makes the level above keep its drive within the range where they
# do. Every named pin must be found, once, as an input.
proc limit_input_transition {path limits} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set found {}
  set pin ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    lappend out $line
    if {[string trim $line] ne "direction : input;" || ![dict exists $limits $pin]} {
      continue
    }
    if {[dict exists $found $pin]} {
      utl::error FLW 66 "input pin $pin appears twice in $path"
    }
    regexp {^(\s*)} $line -> indent
    lappend out "${indent}max_transition : [dict get $limits $pin];"
    dict set found $pin 1
  }
  foreach pin [dict keys $limits] {
    if {![dict exists $found $pin]} {
      utl::error FLW 65 "no input pin $pin in $path to give a transition limit"
    }
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "flow: [dict size $found] input pins of $path given a transition limit: $limits"
}
