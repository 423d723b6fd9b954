# Threshold-voltage swaps on a routed database
#
# The kit's R, L and SL flavours of a cell share one footprint and the same pin shapes, so swapping one for
# another changes no wire: the routed level needs only new views. The ECO tries these swaps first, and
# reroutes only for what they leave.

# Off-list cell names, read once
proc vt_off_list {} {
  if {![info exists ::vt_off_list]} {
    set ::vt_off_list {}
    set handle [open $::env(DONT_USE) r]
    foreach line [split [read $handle] "\n"] {
      if {$line ne ""} {
        dict set ::vt_off_list [lindex [split $line "\t"] 0] 1
      }
    }
    close $handle
  }
  return $::vt_off_list
}

# The swappable cells on a path's data part: combinational standard cells, not the endpoint, not the
# launching register and nothing on the clock network. A path's pins come from its end back to its start.
proc vt_path_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set inst [$pin instance]
    if {[sta::is_clock $pin]} {
      # The launching register's clock pin: the register itself is not swapped
      set cells [lsearch -all -inline -not -exact $cells [get_full_name $inst]]
      break
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_name $cell]] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_name $cell]]} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# Swap one instance one flavour faster (+1) or slower (-1); returns 1 when it swapped
proc vt_step {name direction} {
  set inst [get_cells $name]
  set master [get_name [[lindex $inst 0] liberty_cell]]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return 0
  }
  set order {R L SL}
  set index [expr {[lsearch -exact $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  set new $stem[lindex $order $index]
  if {[dict exists [vt_off_list] $new]} {
    return 0
  }
  set lib_cell [lindex [get_lib_cells -quiet */$new] 0]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell $inst $lib_cell
  incr ::vt_swaps
  return 1
}

# The swappable cells of every path that find_timing_paths gives for the arguments, gathered before any swap,
# since a swap invalidates the paths that it returned
proc vt_failing_cells {select args} {
  set ends [vt_selected_paths $select [find_timing_paths {*}$args]]
  set cells {}
  foreach path_end $ends {
    foreach name [vt_path_cells $path_end] {
      dict set cells $name 1
    }
  }
  return [list [llength $ends] [dict keys $cells]]
}

# Paths by kind: all, internal (neither end on a port) or boundary (through a hardened partition's pin).
# They are picked from an unfiltered search: after a search with -from and -to, the slacks that the timer
# gave were those of the filtered paths alone (setup WNS read -1419 ps at the top).
proc vt_selected_paths {select ends} {
  if {$select eq "all"} {
    return $ends
  }
  set kept {}
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    if {$select eq "internal"} {
      set keep [expr {![[lindex $pins 0] is_top_level_port] && ![[lindex $pins end] is_top_level_port]}]
    } elseif {$select eq "boundary"} {
      set keep 0
      foreach pin $pins {
        if {[string match {u_partition[0-9]/*} [get_full_name $pin]]} {
          set keep 1
          break
        }
      }
    } else {
      error "unknown path selection $select"
    }
    if {$keep} {
      lappend kept $path_end
    }
  }
  return $kept
}

# Setup: cells on the failing paths at SS, one flavour faster a round
proc vt_swap_setup {margin rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [vt_failing_cells all -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] count cells
    if {$count == 0} {
      break
    }
    set swapped 0
    foreach name $cells {
      incr swapped [vt_step $name 1]
    }
    puts [format "flow: Vt swap for setup, round %d, %d endpoints under %.0f ps, %d cells one flavour faster, WNS now %.1f ps" \
      $round $count $margin $swapped [sta::worst_slack -corner slow -max]]
    if {$swapped == 0} {
      break
    }
  }
}

# Hold: cells on the failing paths at each loaded corner, one flavour slower, only where setup through the
# cell at SS had at least the setup margin before the round's swaps, on the paths that select names.
# Margins are in ps, the constraints' unit, as find_timing_paths takes them.
proc vt_swap_hold {margin setup_margin rounds {select all}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    set cells {}
    foreach corner $::loaded_corners {
      lassign [vt_failing_cells $select -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] corner_count corner_cells
      incr count $corner_count
      foreach name $corner_cells {
        dict set cells $name 1
      }
    }
    set slack {}
    foreach name [dict keys $cells] {
      set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      dict set slack $name [get_property $output slack_max]
    }
    set swapped 0
    dict for {name setup} $slack {
      if {$setup >= $setup_margin} {
        incr swapped [vt_step $name -1]
      }
    }
    puts [format "flow: Vt swap for hold, round %d, %d endpoints under %.0f ps, %d cells one flavour slower, setup WNS now %.1f ps" \
      $round $count $margin $swapped [sta::worst_slack -corner slow -max]]
    if {$swapped == 0} {
      break
    }
  }
}

# Slew: the drivers of pins over their limit, one flavour faster a round
proc vt_swap_slew {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach pin [vt_slew_violators] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        if {[$inst liberty_cell] ne "NULL" && ![sta::is_clock $driver]} {
          dict set drivers [get_full_name $inst] 1
        }
      }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      incr swapped [vt_step $name 1]
    }
    puts [format "flow: Vt swap for slew, round %d, %d drivers of pins over the limit, %d one flavour faster" \
      $round [dict size $drivers] $swapped]
    if {$swapped == 0} {
      break
    }
  }
}

# Pins over their Liberty slew limit at each loaded corner, read from the checker's report; a line of the
# report that is not understood stops the stage
proc vt_slew_violators {} {
  set pins {}
  foreach corner $::loaded_corners {
    set slew_log ""
    tee -quiet -variable slew_log [list report_check_types -max_slew -violators -corner $corner]
    foreach line [split $slew_log "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
        dict set pins $pin 1
      } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit|-+)} [string trim $line]]} {
        utl::error FLW 40 "slew report line not understood: $line"
      }
    }
  }
  return [dict keys $pins]
}

# Hold on registers: where no combinational cell is left to slow, the launching register and then the
# capturing one go one flavour slower. A slower flop of this kit has a longer clock-to-output and a shorter
# hold time. Each swap stays only if the endpoint's hold slack rises and setup through every pin of the
# register keeps the setup margin.
proc vt_register_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc vt_swap_hold_registers {margin setup_margin {select all}} {
  set ends {}
  foreach corner $::loaded_corners {
    foreach path_end [vt_selected_paths $select [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]] {
      set end_pin [$path_end pin]
      set registers {}
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[sta::is_clock $pin]} {
          lappend registers [get_full_name [$pin instance]]
          break
        }
      }
      lappend registers [get_full_name [$end_pin instance]]
      dict set ends [get_full_name $end_pin] $registers
    }
  }

  set swapped 0
  dict for {end_pin registers} $ends {
    foreach name $registers {
      set before [get_property [get_pins $end_pin] slack_min]
      if {$before >= $margin} {
        break
      }
      set cell [[lindex [get_cells $name] 0] liberty_cell]
      if {$cell eq "NULL" || ![regexp {^(DFF|SDF)} [get_name $cell]]} {
        continue
      }
      if {![vt_step $name -1]} {
        continue
      }
      if {[get_property [get_pins $end_pin] slack_min] > $before && [vt_register_slack $name] >= $setup_margin} {
        incr swapped
      } else {
        replace_cell [get_cells $name] $cell
        incr ::vt_swaps -1
      }
    }
  }
  puts [format "flow: Vt swap for hold on registers, %d endpoints under %.0f ps, %d registers one flavour slower, setup WNS now %.1f ps" \
    [dict size $ends] $margin $swapped [sta::worst_slack -corner slow -max]]
}

# Hold on the capture clock: where an endpoint stays under the margin after the data and register swaps, the
# buffers and clock gates of its capture clock path, from the register's leaf upward for at most 'levels'
# stages, go one flavour faster, so that the register is clocked earlier. Each swap changes the clock of
# every register below that cell, so it stays only if the endpoint's hold slack rises, no more endpoints
# miss hold at any loaded corner than before, hold WNS does not fall, and setup WNS at SS keeps the lower of
# its value before and the setup margin. Endpoints that a swap brings under the margin without a miss are
# left to the data swaps that run after it. Requiring that none went under the margin
# kept only one of four swaps in the sixteenth pass: the leaf's registers launch paths that the earlier swaps had left at 6.0 ps
# of hold at FF.
proc vt_hold_state {margin} {
  set ends {}
  set wns 1e30
  foreach corner $::loaded_corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
      dict set ends [get_full_name [$path_end pin]] 1
    }
    set wns [expr {min($wns, [sta::worst_slack -corner $corner -min])}]
  }
  return [list [dict keys $ends] $wns]
}

proc vt_endpoint_hold {name} {
  set worst 1e30
  foreach corner $::loaded_corners {
    set path_end [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]]
    if {$path_end ne "" && $path_end ne "NULL"} {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

# The clock buffers and gates above a register's clock pin, leaf first
proc vt_clock_cells {register levels} {
  set pin ""
  foreach candidate [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      set pin $candidate
      break
    }
  }
  set cells {}
  while {$pin ne "" && [llength $cells] < $levels} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![regexp {^(BUF|ICG)} [get_name $cell]]} {
      break
    }
    lappend cells [get_full_name $inst]
    set pin ""
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $candidate]} {
        set pin $candidate
        break
      }
    }
  }
  return $cells
}

proc vt_swap_hold_clock {margin setup_margin levels} {
  lassign [vt_hold_state $margin] ends wns
  set swapped 0
  foreach end_pin $ends {
    foreach name [vt_clock_cells [get_full_name [[get_pins $end_pin] instance]] $levels] {
      set before [vt_endpoint_hold $end_pin]
      if {$before >= $margin} {
        break
      }
      lassign [vt_hold_state 0] ends_before wns_before
      set setup_before [sta::worst_slack -corner slow -max]
      set cell [[lindex [get_cells $name] 0] liberty_cell]
      if {![vt_step $name 1]} {
        continue
      }
      lassign [vt_hold_state 0] ends_after wns_after
      set setup_after [sta::worst_slack -corner slow -max]
      if {[vt_endpoint_hold $end_pin] > $before && [llength $ends_after] <= [llength $ends_before] && $wns_after >= $wns_before
          && $setup_after >= min($setup_before, $setup_margin)} {
        incr swapped
        puts [format "flow: capture clock of %s: %s one flavour faster, hold there %.1f to %.1f ps, setup WNS %.1f ps" \
          $end_pin $name $before [vt_endpoint_hold $end_pin] $setup_after]
      } else {
        replace_cell [get_cells $name] $cell
        incr ::vt_swaps -1
      }
    }
  }
  lassign [vt_hold_state $margin] ends_now wns_now
  puts [format "flow: Vt swap for hold on capture clocks, %d endpoints under %.0f ps, %d clock cells one flavour faster, %d endpoints left, hold WNS %.1f ps, setup WNS now %.1f ps" \
    [llength $ends] $margin $swapped [llength $ends_now] $wns_now [sta::worst_slack -corner slow -max]]
}

# Clock slew: sign-off limits the slew at registers' clock pins at the typical corner. The drivers of the
# pins over that limit go one flavour faster a round. The candidates are the pins whose worst slew at any
# loaded corner is over the limit, each then read at the typical corner alone.
proc clock_pins_over {limit_ps} {
  set over {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if {[get_property $pin slew_max] <= $limit_ps} {
      continue
    }
    set slew_log ""
    tee -quiet -variable slew_log [list report_slews -scenes typical -digits 2 [get_full_name $pin]]
    if {![regexp {\^\s+\S+:(-?[0-9.]+)\s+v\s+\S+:(-?[0-9.]+)} $slew_log -> rise fall]} {
      utl::error FLW 41 "slew report not understood: $slew_log"
    }
    if {max($rise, $fall) > $limit_ps} {
      lappend over $pin
    }
  }
  return $over
}

proc vt_swap_clock_slew {limit_ps rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [clock_pins_over $limit_ps]
    set drivers {}
    foreach pin $over {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [$driver instance]
        if {[$inst liberty_cell] ne "NULL"} {
          dict set drivers [get_full_name $inst] 1
        }
      }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      incr swapped [vt_step $name 1]
    }
    puts [format "flow: Vt swap for clock slew, round %d, %d register clock pins over %.0f ps at TT, %d of their %d drivers one flavour faster" \
      $round [llength $over] $limit_ps $swapped [dict size $drivers]]
    if {$swapped == 0} {
      break
    }
  }
}
