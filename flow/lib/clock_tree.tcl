# Clock tree helpers: SRAM clock buffers and arrival reports

# Latest rising clock arrival at a pin at the slow corner, in ps
proc clock_arrival_at {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* slow *" " [$path tag] "] && [string match "*(clock prop)*" [$path tag]]} {
      set arrival [expr {1e12 * [$path arrival]}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 40 "no propagated clock arrival at $name"
  }
  return $latest
}

# Mean clock arrival over the registers at the slow corner, in ps
proc register_mean_arrival {} {
  set clock [get_name [lindex [all_clocks] 0]]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  return [expr {1e12 * $sum / [dict size $latencies]}]
}

# Nets one buffer below a clock net on the register tree, with their drivers; other SRAMs' buffers are left out
proc tree_children {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match sram_clkbuf_* [$inst getName]]
        && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found [list $out $inst]
      }
    }
  }
  return $found
}

# All nets of the register tree below a net, with their drivers
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach child [tree_children $net] {
      lappend found $child
      lappend nets [lindex $child 0]
    }
  }
  return $found
}

# Pick the tree net whose driver stands near the SRAM and clocks it closest to its target, estimating the
# delay from the driver's output to the SRAM's pin. Only nearby drivers are taken, so that the tree keeps its
# own timing.
proc nearest_sram_feed {inst root target delay} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$inst findITerm $::sram_clock_pin] getAvgXY] found px py
  set best ""
  set best_error 1e9
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    lassign [$driver getLocation] dx dy
    if {abs($dx - $px) + abs($dy - $py) > $::sram_clock_reach * $dbu} {
      continue
    }
    set arrival [clock_arrival_at "[$driver getName]/Y"]
    set error [expr {abs($arrival + $delay - $target)}]
    if {$error < $best_error} {
      set best [list $net $arrival]
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 41 "no clock tree net within $::sram_clock_reach um of [$inst getName]"
  }
  return $best
}

# Clock each SRAM through a buffer of its own beside its pin, fed from a nearby tree net. The first pick
# estimates the delay through the buffer and its wires; each later round measures it per SRAM, since a leaf
# net near a macro edge carries longer wires than the estimate, and picks again until every SRAM is within
# the tolerance or the rounds run out.
proc hang_sram_clocks {macro_clocks target} {
  set block [ord::get_db_block]
  set buffers {}
  set delays {}
  set best {}
  foreach entry $macro_clocks {
    lassign $entry inst root
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] "sram_clkbuf_$name"]
    lassign [[$inst findITerm $::sram_clock_pin] getAvgXY] found px py
    $buffer setLocation $px [expr {$py - $py % 270}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "sram_clk_$name"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$inst findITerm $::sram_clock_pin] connect $output
    dict set buffers $inst $buffer
    dict set delays $inst $::sram_clock_delay
  }

  for {set round 1} {$round <= $::sram_clock_rounds} {incr round} {
    set feeds {}
    foreach entry $macro_clocks {
      lassign $entry inst root
      lassign [nearest_sram_feed $inst $root $target [dict get $delays $inst]] net arrival
      set input [[dict get $buffers $inst] findITerm A]
      if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
      }
      dict set feeds $inst [list $net $arrival]
    }
    estimate_parasitics -placement

    set worst 0.0
    foreach entry $macro_clocks {
      set inst [lindex $entry 0]
      lassign [dict get $feeds $inst] net driver_arrival
      set arrival [clock_arrival_at "[$inst getName]/$::sram_clock_pin"]
      set error [expr {abs($arrival - $target)}]
      set worst [expr {max($worst, $error)}]
      dict set delays $inst [expr {$arrival - $driver_arrival}]
      if {![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 0]} {
        dict set best $inst [list $error $net]
      }
      puts [format "flow: round %d, %s fed from %s (driver at %.1f ps), clock at %.1f ps against %.1f ps" \
        $round [$inst getName] [$net getName] $driver_arrival $arrival $target]
    }
    if {$worst <= $::sram_clock_tolerance} {
      return
    }
  }

  # Keep each SRAM's best feed of all rounds
  foreach entry $macro_clocks {
    set inst [lindex $entry 0]
    set net [lindex [dict get $best $inst] 1]
    set input [[dict get $buffers $inst] findITerm A]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
}

# Clock a hardened block from the source net of its clock through a buffer beside its clock pin
proc hang_block_clock {inst root} {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set name [$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] "block_clkbuf_$name"]
  $buffer setLocation $px [expr {$py - $py % 270}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "block_clk_$name"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $root
  $pin connect $output
  puts "flow: $name clocked from [$root getName] through [$buffer getName]"
}

# Report each SRAM's clock arrival against the registers' mean at the slow corner
proc report_sram_clocks {} {
  set mean [register_mean_arrival]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    set arrival [clock_arrival_at "[$inst getName]/$::sram_clock_pin"]
    puts [format "flow: %s clock at %.1f ps at SS, %.1f ps ahead of the registers' mean of %.1f ps" [$inst getName] $arrival [expr {$mean - $arrival}] $mean]
  }
}
