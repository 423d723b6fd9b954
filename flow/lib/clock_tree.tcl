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

# Buffer the clock leaves whose pins read over the given slew (ps, the worst loaded corner, on placement
# parasitics) after the steps above: each leaf's clock pins are cut at the widest gap along the longer side
# of their box until each group has at most the given count and spans at most the given um, and each group
# gets a buffer of the given master at its centroid, fed from the leaf's net. In the ninth pass 14 register
# clock pins missed 60 ps at TT after routing (89.4 ps at worst), on a BUFx8 leaf driver about 35 um from
# its 16 pins in the collector, which centre_leaf_drivers keeps in place because the net above it has a
# register, and on the scheduler's entry leaves, 90 x 74 um wide. A similar step, tried once on the eighth pass's tree after these steps, took the pins over 55 ps at
# SS from 36 to 9. This one runs before the partitions' feed is balanced, so that the balance counts it.
proc split_clock_sinks {sinks group_size max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $group_size && max($xspan, $yspan) <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$xspan >= $yspan ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut [expr {[llength $sinks] / 2}]
  set widest 0
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_clock_sinks [lrange $sinks 0 [expr {$cut - 1}]] $group_size $max_span] \
    [split_clock_sinks [lrange $sinks $cut end] $group_size $max_span]]
}

proc buffer_slow_clock_leaves {limit_ps group_size max_span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 66 "no master $master_name for the slow clock leaves"
  }
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set core [$block getCoreArea]

  # The slow pins' nets, then those of them that are leaves: a driver of the level's own and every load
  # a register's clock pin
  set worst_by_net {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ps} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $worst_by_net $net] || [dict get $worst_by_net $net] < $slew} {
      dict set worst_by_net $net $slew
    }
  }
  set slow {}
  dict for {net worst} $worst_by_net {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {$leaf && [llength $sinks]} {
      lappend slow [list $net $sinks $worst]
    } else {
      puts [format "flow: clock net %s at up to %.1f ps is not a leaf, left as it is" [$net getName] $worst]
    }
  }

  set added 0
  set index 0
  foreach entry $slow {
    lassign $entry net sinks worst
    set groups [split_clock_sinks $sinks $group_size [expr {$max_span * [$block getDbUnitsPerMicron]}]]
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      while {[$block findInst clkleaf_buffer_$index] ne "NULL" || [$block findNet clkleaf_buffer_${index}_out] ne "NULL"} {
        incr index
      }
      set name clkleaf_buffer_$index
      set buffer [odb::dbInst_create $block $master $name]
      set x [expr {$cx - [$master getWidth] / 2}]
      set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {$row_y + (($cy - $row_y) / $row_height) * $row_height}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
      if {[dict exists $orients $y]} {
        $buffer setOrient [dict get $orients $y]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      # Name the net apart from its driver, so that a SPEF's internal node can't read as the buffer's pin
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr added
      incr index
    }
    puts [format "flow: clock leaf %s, %d pins at up to %.1f ps, buffered in %d groups" [$net getName] \
      [llength $sinks] $worst [llength $groups]]
  }
  # The database edits above leave OpenSTA's delays and slews stale on the moved pins until it is told
  sta::network_changed
  estimate_parasitics -placement
  set after 0
  set worst_after 0.0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    set worst_after [expr {max($worst_after, $slew)}]
    if {$slew > $limit_ps} {
      incr after
    }
  }
  puts [format "flow: %d slow clock leaves buffered with %d %s, %d register clock pins still over %.0f ps (worst %.1f ps)" \
    [llength $slow] $added $master_name $after $limit_ps $worst_after]
}
