# cuscus_teq's own clock steps, sourced by the clock tree stage once the register tree is built and each
# partition is fed from the clock's source through a strong buffer beside its pin
#
# Balance the partitions' clock feed to their registers (R9). A partition's registers sit, on average, a
# measured latency behind its clock pin: the routed view's registers' mean arrival at SS, written beside the
# view. Each partition's buffer is fed from the source through a trunk of repeaters, since the source net
# alone reached the south partitions' pins, 380 um from the clock port, 190 ps after the north ones. Where
# the slowest trunk still arrives after the top's registers less that latency, a delay chain at the root
# of the register tree holds the top's registers back, and a chain ahead of each faster partition's buffer
# brings its registers' mean to the top's, to within half a stage.

# Trunk repeaters 90 um apart, and at most twenty delay buffers in a chain, each about 25 ps at SS
set block_clock_trunk_buffer BUFx16f_ASAP7_75t_L
set block_clock_trunk_step 90
set block_clock_delay_buffer BUFx4_ASAP7_75t_L
set block_clock_max_stages 20
set block_clock_stage_estimate 25

proc block_clock_latency {} {
  foreach lib $::env(SLOW_LIBS) {
    if {[string match */teq_partition_SS.lib $lib]} {
      set path [file rootname $lib].latency
      if {![file exists $path]} {
        utl::error FLW 62 "no measured clock latency beside the partition's view $lib"
      }
      set handle [open $path]
      set latency [string trim [read $handle]]
      close $handle
      if {![string is double -strict $latency] || $latency <= 0} {
        utl::error FLW 63 "$path holds no latency: '$latency'"
      }
      return $latency
    }
  }
  utl::error FLW 64 "no teq_partition view at SS among the slow libraries"
}

# Lengthen the feed ahead of an instance's input pin by one buffer at the given place
proc add_feed_stage {iterm master name x y} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set stage [odb::dbInst_create $block $master $name]
  $stage setLocation [expr {round($x)}] [expr {round($y - fmod($y, 270))}]
  $stage setPlacementStatus PLACED
  # Name the net apart from its driver: with both named alike, a SPEF's internal node of the net reads as
  # a pin of the instance, and read_spef rejects it
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $iterm disconnect
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  $iterm connect $net
  return $stage
}

# Feed each partition's buffer through repeaters along the spine, down from the clock port and across.
# The trunks start on the port's own net, ahead of the wire buffers that repair put on the buffers' old
# feed, which had brought the far partitions' buffers their clock 240 ps late.
proc build_block_trunks {block_clocks source_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_clock_trunk_buffer]
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {min(([$box yMin] + [$box yMax]) / 2.0, [$core yMax] - 540)}]
  set step [expr {$::block_clock_trunk_step * $dbu}]
  foreach entry $block_clocks {
    set name [[lindex $entry 0] getName]
    set buffer [$block findInst block_clkbuf_$name]
    lassign [$buffer getLocation] qx qy
    set down [expr {abs($py - $qy)}]
    set across [expr {abs($px - $qx)}]
    set count [expr {int(($down + $across) / $step)}]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source_net
    for {set index $count} {$index >= 1} {incr index -1} {
      set along [expr {$index * ($down + $across) / ($count + 1)}]
      if {$along <= $down} {
        set x $px
        set y [expr {$py + ($qy > $py ? $along : -$along)}]
      } else {
        set x [expr {$px + ($qx > $px ? 1 : -1) * ($along - $down)}]
        set y $qy
      }
      set stage [add_feed_stage $input $master "block_clktrunk_${name}_$index" $x $y]
      set input [$stage findITerm A]
    }
    puts "flow: $name fed through $count repeaters over [format %.0f [expr {($down + $across) / $dbu}]] um"
  }
}

# Hold the register tree back behind a chain at its root until its mean reaches the given arrival: measure
# one stage, add as many more as the rest needs, then correct by one
proc delay_register_tree {root_loads arrival} {
  set block [ord::get_db_block]
  lassign [[[lindex $root_loads 0] getInst] getLocation] x y
  set start [register_mean_arrival]
  set mean $start
  set count 0
  set step 0.0
  set add 1
  for {set round 0} {$round < 3 && $add > 0} {incr round} {
    for {set index 0} {$index < $add && $count < $::block_clock_max_stages} {incr index} {
      set name "clk_root_delay_$count"
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::block_clock_delay_buffer] $name]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      set feed [[lindex $root_loads 0] getNet]
      foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$stage findITerm A] connect $feed
      [$stage findITerm Y] connect $net
      incr count
    }
    estimate_parasitics -placement
    set mean [register_mean_arrival]
    set step [expr {$count ? ($mean - $start) / $count : 0.0}]
    set add [expr {$step > 0 ? int(round(($arrival - $mean) / $step)) : 0}]
    set add [expr {min($add, $::block_clock_max_stages - $count)}]
  }
  puts [format "flow: register tree held back by %d buffers, registers' mean at %.1f ps at SS (%.1f before), for %.1f ps" \
    $count $mean $start $arrival]
}

proc balance_block_clocks {block_clocks target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::block_clock_delay_buffer]
  set state {}
  foreach entry $block_clocks {
    set name [[lindex $entry 0] getName]
    set arrival [clock_arrival_at "$name/clk"]
    dict set state $name [list [$block findInst block_clkbuf_$name] $arrival $arrival 0 1]
  }

  # Add one stage to each partition short of its target, measure, add as many more as each still needs,
  # then correct by one
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    dict for {name entry} $state {
      lassign $entry buffer start arrival count add
      if {$round == 0} {
        set add [expr {$target - $arrival > $::block_clock_stage_estimate / 2 ? 1 : 0}]
      }
      for {set index 0} {$index < $add && $count < $::block_clock_max_stages} {incr index} {
        lassign [$buffer getLocation] x y
        add_feed_stage [$buffer findITerm A] $master "block_clkdly_${name}_$count" $x $y
        incr count
        incr added
      }
      dict set state $name [list $buffer $start $arrival $count 0]
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
    dict for {name entry} $state {
      lassign $entry buffer start arrival count add
      set arrival [clock_arrival_at "$name/clk"]
      set step [expr {$count ? ($arrival - $start) / $count : 0.0}]
      set add [expr {$step > 0 ? int(round(($target - $arrival) / $step)) : 0}]
      dict set state $name [list $buffer $start $arrival $count [expr {max($add, 0)}]]
    }
  }

  dict for {name entry} $state {
    lassign $entry buffer start arrival count add
    puts [format "flow: %s clock pin at %.1f ps at SS after %d delay buffers (%.1f ps before), target %.1f ps" \
      $name $arrival $count $start $target]
  }
}

# Split clock nets whose pins span more than the given distance (um). The tree builder's clustering overran
# its diameter in the collector's holding strip, where one BUFx8 drove 16 clock pins over 82 um and the far
# pins broke the clock slew limit at TT. Each such net is halved at the median along its longer side, and
# its driver is cloned onto the same input net at the far half's centroid, which keeps the tree's levels.
# The driver stays where the tree builder put it: the sixth pass moved it to its own half's centroid, and
# the trunk above it then spanned 173.8 um (133.3 um before) with 181.7 ps of slew at TT on a register hung
# on it. With trunks set, the nets that feed the tree's own buffers are split too, buffer inputs counted
# among their pins; without, only the leaves, whose pins are all registers' clock pins.
# The clones are left on the row grid for the stage's detailed placement.
proc split_wide_leaves {span {trunks 0} {rounds 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$span * $dbu}]

  # Row grid and orientation by row
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set core [$block getCoreArea]

  set index 0
  set split 0
  set worst_before 0.0
  for {set round 0} {$round <= $rounds} {incr round} {
    # Find the leaves and their clock pins
    set wide {}
    set worst 0.0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      # Leave out nets that feed the tree's own buffers, whose subtrees a clone would slow
      set sinks {}
      set others 0
      set trunk 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set trunk 1
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
        } elseif {[string match sram_clkbuf_* [$load getName]]} {
          incr others
        } elseif {$trunks} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
          incr others
        } else {
          set trunk 1
        }
      }
      if {$trunks} {
        # A trunk has a tree buffer among its loads; leaves are the other mode's
        if {!$others || [llength $sinks] < 2} {
          continue
        }
      } elseif {$trunk || [llength $sinks] < 2} {
        continue
      }
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set extent [expr {max($width, $height)}]
      if {double($extent) / $dbu > $worst} {
        set worst [expr {double($extent) / $dbu}]
        set worst_net [$net getName]
      }
      if {$extent > $limit} {
        lappend wide [list $net $driver $sinks $others [expr {$width >= $height ? 1 : 2}]]
      }
    }
    if {$round == 0} {
      set worst_before $worst
    }
    puts [format "flow: clock %s round %d, %d nets wider than %.1f um, widest %.1f um" \
      [expr {$trunks ? "trunk" : "leaf"}] $round [llength $wide] $span $worst]
    if {![llength $wide] || $round == $rounds} {
      break
    }

    foreach entry $wide {
      lassign $entry net driver sinks others axis
      set inst [$driver getInst]
      set master [$inst getMaster]

      # Halve the pins at the median along the longer side
      set sinks [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sinks] / 2}]
      set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
      set centres {}
      foreach group $groups {
        set count [llength $group]
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count}]
        lappend centres [list $cx $cy]
      }

      # Take the half farther from the driver
      lassign [$inst getLocation] dx dy
      set distances [lmap centre $centres {
        expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}
      }]
      set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]

      # Snap each centroid to a site of its row, the cell's middle on the centroid
      set places {}
      foreach centre $centres {
        lassign $centre cx cy
        set x [expr {$cx - [$master getWidth] / 2}]
        set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {$row_y + (($cy - $row_y) / $row_height) * $row_height}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
        set orient R0
        if {[dict exists $orients $y]} {
          set orient [dict get $orients $y]
        }
        lappend places [list $x $y $orient]
      }

      # Clone the driver onto the same input net
      while {[$block findInst clkleaf_split_$index] ne "NULL" || [$block findNet clkleaf_split_${index}_out] ne "NULL"} {
        incr index
      }
      set name clkleaf_split_$index
      set clone [odb::dbInst_create $block $master $name]
      lassign [lindex $places $far] x y orient
      $clone setOrient $orient
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set input [$inst findITerm A]
      [$clone findITerm A] connect [$input getNet]

      # Name the net apart from its driver, so that a SPEF's internal node can't read as the clone's pin
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$clone findITerm Y] connect $output
      foreach sink [lindex $groups $far] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }

      puts [format "flow: %s split, %d of its %d clock pins moved to %s" [$net getName] \
        [llength [lindex $groups $far]] [llength $sinks] $name]
      incr split
      incr index
    }
  }

  set kind [expr {$trunks ? "trunk" : "leaf"}]
  if {$worst > 0} {
    puts [format "flow: widest clock %s net %s" $kind $worst_net]
  }
  puts [format "flow: %d clock %s nets split, widest spans %.1f um after (%.1f um before), limit %.1f um" \
    $split $kind $worst $worst_before $span]
  if {$worst > $span} {
    puts "flow: [llength $wide] clock nets still wider than $span um after $rounds rounds"
  }
  return $split
}

# Move each leaf driver that stands more than the given distance (um) from the centroid of its clock pins
# onto that centroid, where the net above it feeds tree buffers alone. The tree builder puts a leaf's
# buffer at its branch point: in the sixth pass the four scheduler entries' leaves were driven by a BUFx16f
# about 60 um of wire from their 12 clock pins, which came to 85 to 89 ps of slew at TT against 60 ps. The
# wire then runs above the buffer, where it loads only buffer inputs; the net above keeps any register on
# it as it was, so the driver stays where such a net is.
proc centre_leaf_drivers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set core [$block getCoreArea]
  set moved 0
  set farthest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # A leaf: every load a register's clock pin
    set xs {}
    set ys {}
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
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || ![llength $xs]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] dx dy
    set dx [expr {$dx + [$master getWidth] / 2}]
    set dy [expr {$dy + [$master getHeight] / 2}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance <= $limit} {
      continue
    }
    # Keep the driver where the net above it has a register on it
    set input [[$inst findITerm A] getNet]
    set registers 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers} {
      continue
    }
    set x [expr {$cx - [$master getWidth] / 2}]
    set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {$row_y + (($cy - $row_y) / $row_height) * $row_height}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    if {[dict exists $orients $y]} {
      $inst setOrient [dict get $orients $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set farthest [expr {max($farthest, double($distance) / $dbu)}]
    incr moved
  }
  puts [format "flow: %d clock leaf drivers moved onto their pins' centroid, the farthest %.1f um away, reach %.1f um" \
    $moved $farthest $reach]
}

# Split the wide leaves, centre their drivers, then, in one round, split the trunks over twice the leaves'
# span, before the registers' mean is measured. Tried on the sixth pass's placement, trunks split round after round climbed the tree, each
# clone widening the net above it, 25 nets in five rounds with the widest still at 104.2 um
split_wide_leaves 45
centre_leaf_drivers 20
split_wide_leaves 90 1 1
estimate_parasitics -placement

# Build the trunks, drop the wire buffers left without loads, and find the register tree's root loads
set source_net [[[ord::get_db_block] findBTerm clk] getNet]
build_block_trunks $block_clocks $source_net
remove_unloaded_buffers
estimate_parasitics -placement
set root_loads {}
foreach iterm [$source_net getITerms] {
  if {![string match block_clk* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}

set partition_latency [block_clock_latency]
set slowest 0.0
foreach entry $block_clocks {
  set slowest [expr {max($slowest, [clock_arrival_at "[[lindex $entry 0] getName]/clk"])}]
}
puts [format "flow: slowest partition clock pin at %.1f ps at SS, partition registers %.1f ps behind their pin" \
  $slowest $partition_latency]
delay_register_tree $root_loads [expr {$slowest + $partition_latency}]
balance_block_clocks $block_clocks [expr {[register_mean_arrival] - $partition_latency}]

# Registers over the same slew on nets that also feed tree buffers, which the shared leaf step leaves: the
# register clock pins of such a net are cut into groups as a leaf's are, and each group gets a buffer at its
# centroid, fed from the net, while the tree buffers stay on it. On this pass's first top tree two such
# nets, a first-level net of the collector's hold_clk and of the scheduler's desc_clk, read 89.3 and
# 100.2 ps at SS on placement parasitics.
proc buffer_slow_clock_registers {limit_ps group_size max_span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 68 "no master $master_name for the slow clock registers"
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
  set worst_by_net {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ps} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && (![dict exists $worst_by_net $net] || [dict get $worst_by_net $net] < $slew)} {
      dict set worst_by_net $net $slew
    }
  }
  set buffered 0
  set added 0
  set index 0
  dict for {net worst} $worst_by_net {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    # The register clock pins alone; a net of registers alone is the shared step's
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if {!$others || ![llength $sinks]} {
      continue
    }
    set groups [split_clock_sinks $sinks $group_size [expr {$max_span * [$block getDbUnitsPerMicron]}]]
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      while {[$block findInst clkreg_buffer_$index] ne "NULL" || [$block findNet clkreg_buffer_${index}_out] ne "NULL"} {
        incr index
      }
      set name clkreg_buffer_$index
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
    incr buffered
    puts [format "flow: clock net %s, %d register pins at up to %.1f ps beside %d other loads, buffered in %d groups" \
      [$net getName] [llength $sinks] $worst $others [llength $groups]]
  }
  puts [format "flow: %d clock nets' registers buffered with %d %s" $buffered $added $master_name]
}
buffer_slow_clock_registers 55 $clock_cluster_size $clock_cluster_diameter BUFx8_ASAP7_75t_L
