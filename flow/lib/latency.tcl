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
