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

# Add to each input's setup and hold constraints in a level's view the slack that the SDC's OCV derates
# take from that input's worst path inside the level. write_timing_model leaves set_timing_derate out of
# the view, and the level above derates only the view's delay arcs, never its checks, so without this the
# level above reads every input path inside the level without OCV (about 43 ps short in the thirteenth
# pass's flat timing, on load_valid). Call it with the SDC's derates in force; it sets them to 1.0, the
# SRAMs' own derates too.
proc add_input_derate_margins {path} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs [get_name $port]
    }
  }
  # Time each input from its clock's ideal edge, so that the derates of the SDC's reference pin, which the
  # level above replaces with its own clock tree, stay out of the margins
  set timed {}
  foreach name $inputs {
    set found [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
    if {[llength $found]} {
      set_input_delay 0 -clock [get_property [lindex $found 0] startpoint_clock] [get_ports $name]
      lappend timed $name
    }
  }
  set inputs $timed

  set slacks {}
  foreach pass {derated plain} {
    if {$pass eq "plain"} {
      foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
      }
      set macros [get_lib_cells -quiet */fakeram*]
      if {[llength $macros]} {
        set_timing_derate -early 1.0 -cell_delay $macros
        set_timing_derate -late 1.0 -cell_delay $macros
      }
    }
    foreach name $inputs {
      foreach delay {max min} {
        set found [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 1]
        if {[llength $found]} {
          dict set slacks $pass $name $delay [get_property [lindex $found 0] slack]
        }
      }
    }
  }

  # Margins in ps, by pin and check
  set margins {}
  set worst {0.0 ""}
  foreach name $inputs {
    foreach delay {max min} check {setup hold} {
      if {![dict exists $slacks derated $name $delay] || ![dict exists $slacks plain $name $delay]} {
        continue
      }
      set margin [expr {max(0.0, [dict get $slacks plain $name $delay] - [dict get $slacks derated $name $delay])}]
      dict set margins $name $check $margin
      if {$margin > [lindex $worst 0]} {
        set worst [list $margin "$name $check"]
      }
    }
  }

  # Rewrite the view's constraint values
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set check ""
  set changed 0
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set check ""
    }
    if {[regexp {timing_type : (setup|hold)_} $line -> kind]} {
      set check $kind
    }
    if {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail] && $check ne "" &&
        [dict exists $margins $pin $check]} {
      set line [format "%s%.5f%s" $head [expr {$value + [dict get $margins $pin $check]}] $tail]
      incr changed
    }
    lappend out $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts [format "flow: OCV margins added to %d constraint values of %d inputs in %s, largest %.1f ps (%s)" \
    $changed [dict size $margins] $path {*}$worst]
}
