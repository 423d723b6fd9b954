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
