# Scan flops and chains

# Replace each DFFHQN flop with the SDFH of the same drive and Vt, scan enable on the scan_en port
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "flow: $swapped flops swapped for SDFH scan flops"
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Stitch scan flops into chains by location, one clock per chain
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_port [$inst findITerm CLK]] $inst
    }
  }

  foreach {clock first last} [join $::scan_clocks] {
    if {![dict exists $flops $clock]} {
      utl::error FLW 20 "no scan flop is clocked from $clock"
    }
    set members [dict get $flops $clock]
    set chains [expr {$last - $first + 1}]
    set length [expr {([llength $members] + $chains - 1) / $chains}]
    if {$length > $::max_chain_length} {
      utl::warn FLW 21 "$clock needs chains of $length flops, over $::max_chain_length"
    }

    # Sort by x into vertical bands, then walk each band up or down
    set by_x [lsort -command compare_x $members]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set band [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set order [lsort -command compare_y $band]
      if {$chain % 2} {
        set order [lreverse $order]
      }

      # Keep a synchronizer's first stage off the chain's end
      if {[llength $order] > 1 && [regexp {stage1} [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      }
      connect_chain $order [expr {$first + $chain}]
    }
    puts "flow: [llength $members] $clock scan flops stitched into $chains chains of at most $length"
  }
  set ::chains_stitched 1
}

proc compare_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc compare_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

# Connect one chain from scan_in[bit] to scan_out[bit]
proc connect_chain {order bit} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$output getNet]
  }

  # Move the port onto the last flop's output and drop the tie or buffer that drove it before
  set port [$block findBTerm "scan_out\[$bit\]"]
  set old [$port getNet]
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Fan the scan enable out through buffers: by tiles of a grid over the core once cells are placed,
# before that in groups of 64 in netlist order, so that no estimate ever sees one net of every flop
proc buffer_scan_enable {tiles} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]

  # Gather the loads, taking back those of an earlier fan-out
  set loads {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match scan_enable_buffer_* [$inst getName]]} {
      lappend loads $iterm
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {$load ne [$inst findITerm Y]} {
        lappend loads $load
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Group them
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $tiles}]
  set height [expr {double([$core dy]) / $tiles}]
  set placed [[[lindex $loads 0] getInst] isPlaced]
  set groups {}
  set index 0
  foreach iterm $loads {
    if {$placed} {
      set box [[$iterm getInst] getBBox]
      set column [expr {min($tiles - 1, int(([$box xMin] - [$core xMin]) / $width))}]
      set row [expr {min($tiles - 1, int(([$box yMin] - [$core yMin]) / $height))}]
      dict lappend groups "$column $row" $iterm
    } else {
      dict lappend groups "[expr {$index / 64}]" $iterm
    }
    incr index
  }

  # Drive each group from its own buffer, at the tile's centre once placed
  set master [$db findMaster BUFx4_ASAP7_75t_R]
  set count 0
  dict for {group members} $groups {
    set net [odb::dbNet_create $block scan_enable_$count]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$count]
    if {$placed} {
      lassign $group column row
      $buffer setLocation [expr {int([$core xMin] + ($column + 0.5) * $width)}] [expr {int([$core yMin] + ($row + 0.5) * $height)}]
      $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  puts "flow: scan enable fanned out through $count buffers"
}

# Stitch the chains again once the clock tree is built, so that each hop goes to a flop clocked no later
# than the one before it, within a bucket of arrival. Placement stitching joins flops of different tree
# branches, and at the top about 70 ps of skew on direct QN to SI hops left hold repair at its buffer limit.
# Each band is walked once per bucket, latest bucket first, so that only the hops between buckets are long.
proc restitch_scan_chains {bucket} {
  set block [ord::get_db_block]
  set flops {}
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    dict lappend flops [clock_port $clock_pin] $inst
    set net [$clock_pin getNet]
    if {![dict exists $arrivals $net]} {
      dict set arrivals $net [clock_arrival_at "[$inst getName]/CLK"]
    }
  }

  foreach {clock first last} [join $::scan_clocks] {
    set members [dict get $flops $clock]
    set chains [expr {$last - $first + 1}]
    set length [expr {([llength $members] + $chains - 1) / $chains}]
    set by_x [lsort -command compare_x $members]
    set worst_step 0.0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set band [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

      # Group the band by bucket of clock arrival
      set buckets {}
      foreach inst $band {
        set arrival [dict get $arrivals [[$inst findITerm CLK] getNet]]
        dict lappend buckets [expr {int(floor($arrival / $bucket))}] $inst
      }
      set order {}
      set walk 0
      foreach key [lsort -integer -decreasing [dict keys $buckets]] {
        set part [lsort -command compare_y [dict get $buckets $key]]
        if {$walk % 2} {
          set part [lreverse $part]
        }
        set order [concat $order $part]
        incr walk
      }

      # Keep a synchronizer's first stage off the chain's end
      if {[llength $order] > 1 && [regexp {stage1} [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      }

      # Worst rise of clock arrival from one flop to the next
      for {set index 1} {$index < [llength $order]} {incr index} {
        set before [dict get $arrivals [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]]
        set after [dict get $arrivals [[[lindex $order $index] findITerm CLK] getNet]]
        set worst_step [expr {max($worst_step, $after - $before)}]
      }
      connect_chain $order [expr {$first + $chain}]
    }
    puts [format "flow: %d %s scan flops stitched again into %d chains by %.0f ps buckets of clock arrival, worst rise along a chain %.1f ps" \
      [llength $members] $clock $chains $bucket $worst_step]
  }
  remove_unloaded_buffers
}

# Remove buffers left driving nothing, and their nets, until none is left
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set found 1
      }
    }
  }
  puts "flow: removed $removed buffers that drove nothing"
}
