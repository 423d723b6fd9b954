# Floorplan and scan targets

# Run as: LEVEL=teq_partition ODB=... SETUP=flow/teq_partition/setup.tcl openroad -no_init -exit tools/check_floorplan.tcl

set level $::env(LEVEL)
source $::env(SETUP)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets of each level, with 54% utilization, cells and macros over the core, at the partition only
set utilization_band 0.02
set max_chain 500
switch $level {
  teq_partition {
    set utilization_target 0.54
    set aspect_target 1.5
    set layer_range {M2 M6}
    set pin_rules {{* east {M4}}}
    set orient_rules {fakeram_256x128 {* MY} fakeram7_64x256 {* MY}}
  }
  cuscus_teq {
    set utilization_target ""
    set aspect_target 2.0
    set layer_range {M2 M7}
    set pin_rules {
      {s_llr_* south *} {m_llr_* south *} {scan_* south *} {* north *}
    }
    set orient_rules {teq_partition {NW R0 NE MY SW MX SE R180} fakeram7_256x256 {W MY E R0}}
    set max_channel 12.0
  }
  default {
    puts "check_floorplan: FAIL unknown level $level"
    exit 1
  }
}

# Check the flow's settings against the targets
if {$utilization_target ne "" && abs($utilization - $utilization_target) > 1e-6} {
  fail "setup utilization $utilization, target $utilization_target"
}
if {[list $min_routing_layer $max_routing_layer] ne $layer_range} {
  fail "setup routes on $min_routing_layer to $max_routing_layer, target [join $layer_range { to }]"
} else {
  pass "signals on [join $layer_range { to }]"
}

# Check the core's shape and utilization, cells, taps and macros over the core
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) > 0.02} {
  fail [format "core %.2f x %.2f um, aspect %.3f, target %.1f" $core_width $core_height $aspect $aspect_target]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set share [expr {$used / $core_area}]

# Allow 8 points below the band until the clock tree is built, since the core keeps 24% cell growth for the
# tree, hold buffers and routing repair
set below $utilization_band
set tree_built 0
foreach cell $cells {
  if {[string match clkbuf* [$cell getName]]} {
    set tree_built 1
    break
  }
}
if {!$tree_built} {
  set below [expr {$utilization_band + 0.08}]
}
if {$utilization_target eq ""} {
  puts [format "check_floorplan: utilization %.1f%%, no target at this level" [expr {100 * $share}]]
} elseif {$share < $utilization_target - $below || $share > $utilization_target + $utilization_band} {
  fail [format "utilization %.1f%%, target %.0f%% within -%.0f/+%.0f points" [expr {100 * $share}] \
    [expr {100 * $utilization_target}] [expr {100 * $below}] [expr {100 * $utilization_band}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $share}]]
}

# Check macro orientation by master and position
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $orient_rules $master]} {
    fail "macro [$inst getName] of unplanned master $master"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set where [expr {$y > $center_y ? "N" : "S"}][expr {$x > $center_x ? "E" : "W"}]
  set rules [dict get $orient_rules $master]
  set expected ""
  foreach key [list * $where [string index $where 1]] {
    if {[dict exists $rules $key]} {
      set expected [dict get $rules $key]
    }
  }
  if {[$inst getOrient] ne $expected} {
    fail "macro [$inst getName] ($master, $where) is [$inst getOrient], planned $expected"
  }
}
pass "[llength $macros] macros checked for orientation"

# Measure each plain channel between a north and a south partition of one column
if {[info exists max_channel]} {
  set columns {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "teq_partition"} {
      dict lappend columns [[$inst getBBox] xMin] [$inst getBBox]
    }
  }
  if {[dict size $columns] != 2} {
    fail "found [dict size $columns] partition columns, planned 2"
  }
  dict for {x boxes} $columns {
    if {[llength $boxes] != 2} {
      fail "found [llength $boxes] partitions in the column at [format %.3f [um $x]] um, planned 2"
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] south north
    set channel [um [expr {[$north yMin] - [$south yMax]}]]
    if {$channel > $max_channel + 1e-6} {
      fail [format "channel at x %.3f um is %.3f um high, target at most %.1f um" [um $x] $channel $max_channel]
    } else {
      pass [format "channel at x %.3f um is %.3f um high" [um $x] $channel]
    }
  }
}

# Check that no cell stands in a macro's keep-out
set keepouts 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set other [$cell getBBox]
    if {[$other xMin] < $x2 && $x1 < [$other xMax] && [$other yMin] < $y2 && $y1 < [$other yMax]} {
      fail "cell [$cell getName] inside the $macro_halo um keep-out of [$inst getName]"
      incr keepouts
    }
  }
}
if {!$keepouts} {
  pass "no cell within $macro_halo um of a macro"
}

# Check pin sides and layers
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach rule $pin_rules {
    lassign $rule pattern side layers
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set found [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      if {$found ne $side || ($layers ne "*" && $layer ni $layers)} {
        fail "pin $name on the $found edge on $layer, planned $side on $layers"
        incr misplaced
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "every pin on its planned edge and layer"
}

# Check the M7 reservation: every third track blocked over the whole outline, and no supply wire or via landing on one
if {$level eq "cuscus_teq"} {
  set layer [[ord::get_db_tech] findLayer M7]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set open 0
  set reserved {}
  for {set i 0} {$i < [llength $tracks]} {incr i 3} {
    lappend reserved [lindex $tracks $i]
    if {![dict exists $blocked [lindex $tracks $i]]} {
      incr open
    }
  }
  if {$open} {
    fail "$open of [llength $reserved] reserved M7 tracks are not blocked over the outline"
  } else {
    pass "[llength $reserved] M7 tracks, every third, blocked over the outline"
  }
  set half [expr {[$layer getWidth] / 2}]
  set first [lindex $tracks 0]
  set period [expr {3 * ([lindex $tracks 1] - $first)}]
  set crossed 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        # Take a via's own M7 landing, placed at the via's origin
        set shapes {}
        if {[$wire isVia]} {
          set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
          lassign [$wire getViaXY] origin_x
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend shapes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]
            }
          }
        } elseif {[$wire getTechLayer] eq $layer} {
          lappend shapes [list [$wire xMin] [$wire xMax]]
        }
        foreach shape $shapes {
          lassign $shape x1 x2
          set k [expr {int(ceil(double($x1 - $half - $first) / $period))}]
          set x [expr {$first + $k * $period}]
          if {$x - $half < $x2 && $x + $half > $x1} {
            incr crossed
          }
        }
      }
    }
  }
  if {$crossed} {
    fail "$crossed M7 supply wires or via landings lie on reserved tracks"
  } else {
    pass "no M7 supply wire or via landing on a reserved track"
  }
}

# Find the scan flop whose SI a net reaches, directly or through repair buffers. Hold repair puts eight
# buffers ahead of some chains' first flops, so the trace passes through up to 32.
proc next_scan_flop {net visited} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![dict exists $visited [$inst getName]]} {
          return $inst
        }
        if {[[$inst getMaster] isBlock] && [dict size $visited] == 0} {
          set ::reaches_block 1
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# Trace the scan chains from scan_in to scan_out
set chains 0
set unreached {}
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set visited {}
  set ::reaches_block 0
  while {$net ne "NULL"} {
    set inst [next_scan_flop $net $visited]
    if {$inst eq ""} {
      break
    }
    dict set visited [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0} {
    if {!$::reaches_block} {
      lappend unreached "scan_in\[$bit\]"
    }
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {$length > $max_chain} {
    fail "chain scan_in\[$bit\] holds $length flops, over $max_chain"
  }
}
# Once chains are stitched, every scan input feeds a chain of this level or a hardened block's
if {$chains && [llength $unreached]} {
  fail "[llength $unreached] scan inputs reach no scan flop and no block: [lrange $unreached 0 4]"
}
if {$chains && $longest <= $max_chain} {
  pass "$chains scan chains, the longest $longest flops"
} elseif {$chains} {
  puts "check_floorplan: $chains scan chains, the longest $longest flops"
} else {
  puts "check_floorplan: no scan chain stitched yet"
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures findings"
  exit 1
}
puts "check_floorplan: $level passed"
