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

# Stitch the chains again once the clock tree is built, in the tree's own order, so that neighbours on a
# chain share as much of the tree as they can. A hop between flops whose clock paths part near the root
# carries the OCV derate of both paths, about 50 ps at the top's 500 ps of insertion, and placement
# stitching left thousands of such hops for hold repair.
proc restitch_scan_chains {} {
  set block [ord::get_db_block]
  foreach {clock first last} [join $::scan_clocks] {
    set members [tree_flops [[$block findBTerm $clock] getNet]]
    set expected 0
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq $clock} {
        incr expected
      }
    }
    if {[llength $members] != $expected} {
      utl::error FLW 22 "the $clock tree reaches [llength $members] scan flops of $expected"
    }
    set chains [expr {$last - $first + 1}]
    set length [expr {([llength $members] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set order [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

      # Keep a synchronizer's first stage off the chain's end
      if {[llength $order] > 1 && [regexp {stage1} [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      }
      connect_chain $order [expr {$first + $chain}]
    }
    puts "flow: [llength $members] $clock scan flops stitched again in clock tree order into $chains chains of at most $length"
  }
  remove_unloaded_buffers
}

# Scan flops below a clock net in depth-first order of the tree: each net's own flops by location, then the
# branches under its buffers and clock gates, nearest first
proc tree_flops {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set child [[$inst findITerm $output] getNet]
      if {$child ne "NULL"} {
        lappend branches [list $inst $child]
      }
    }
  }
  set order [lsort -command compare_y [lsort -command compare_x $flops]]
  foreach branch [lsort -command compare_branch $branches] {
    set order [concat $order [tree_flops [lindex $branch 1]]]
  }
  return $order
}

proc compare_branch {a b} {
  set first [[lindex $a 0] getBBox]
  set second [[lindex $b 0] getBBox]
  if {[$first xMin] != [$second xMin]} {
    return [expr {[$first xMin] - [$second xMin]}]
  }
  return [expr {[$first yMin] - [$second yMin]}]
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

# Repair the scan enable's nets from the port to every SE pin. The functional mode holds the port by case
# analysis and repair skips a constant net: repaired at placement only, the enable's tree reached 5 ns at
# its tile buffers, and after the clock tree's hold buffers and routing 0.352 ns at SE pins against 0.32.
proc repair_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 [get_ports scan_en]
}
