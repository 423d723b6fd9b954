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

# Clock an SRAM through a buffer of its own beside its pin, fed from the tree net whose driver stands near
# the SRAM and clocks it closest to its target. The estimate is the driver's arrival plus a fixed delay
# through the buffer and its wires. Only nearby drivers are taken, so that the tree keeps its own timing.
proc hang_sram_clock {inst root target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [$inst findITerm $::sram_clock_pin]
  lassign [$pin getAvgXY] found px py
  set name [$inst getName]

  set best ""
  set best_error 1e9
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    lassign [$driver getLocation] dx dy
    if {abs($dx - $px) + abs($dy - $py) > $::sram_clock_reach * $dbu} {
      continue
    }
    set arrival [clock_arrival_at "[$driver getName]/Y"]
    set error [expr {abs($arrival + $::sram_clock_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 41 "no clock tree net within $::sram_clock_reach um of $name"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] "sram_clkbuf_[string map {. _} $name]"]
  $buffer setLocation $px [expr {$py - $py % 270}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "sram_clk_[string map {. _} $name]"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $best
  $pin connect $output
  puts [format "flow: %s clocked from %s, whose driver is at %.1f ps, through %s" $name [$best getName] $best_arrival [$buffer getName]]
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
