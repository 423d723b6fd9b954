# cuscus_teq's own clock steps, sourced by the clock tree stage once the register tree is built and each
# partition is fed from the clock's source through a strong buffer beside its pin
#
# Balance the partitions' clock feed to their registers (R9). A partition's registers sit, on average, a
# measured latency behind its clock pin: the routed view's registers' mean arrival at SS, written beside the
# view. Fed straight from the source, the partitions' registers came out about 75 ps ahead of the top's,
# which left thousands of hold misses on the paths into the spine. A chain of delay buffers ahead of each
# partition's buffer brings its registers' mean to the top's registers' mean at SS, to within half a stage.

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

proc balance_block_clocks {block_clocks target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::block_clock_delay_buffer]
  set pending {}
  foreach entry $block_clocks {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set arrival [clock_arrival_at "$name/clk"]
    dict set pending $name [list $inst [$block findInst block_clkbuf_$name] $arrival 0.0 0 $arrival]
  }

  # Add one stage to every partition still short of its target, then measure them all, until each is within
  # half of its last stage's delay of the target or the stages run out
  for {set stage 0} {$stage < $::block_clock_max_stages} {incr stage} {
    set added 0
    dict for {name state} $pending {
      lassign $state inst buffer arrival step count start
      if {$arrival + $step / 2 >= $target} {
        continue
      }
      set feed [[$buffer findITerm A] getNet]
      set delay [odb::dbInst_create $block $master "block_clkdly_${name}_$count"]
      lassign [$buffer getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block "block_clkdly_${name}_$count"]
      $net setSigType CLOCK
      [$buffer findITerm A] disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      [$buffer findITerm A] connect $net
      dict set pending $name [list $inst $buffer $arrival $step [expr {$count + 1}] $start]
      incr added
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
    dict for {name state} $pending {
      lassign $state inst buffer arrival step count start
      set now [clock_arrival_at "$name/clk"]
      if {$now != $arrival} {
        dict set pending $name [list $inst $buffer $now [expr {$now - $arrival}] $count $start]
      }
    }
  }

  dict for {name state} $pending {
    lassign $state inst buffer arrival step count start
    puts [format "flow: %s clock pin at %.1f ps at SS after %d delay buffers (%.1f ps before), target %.1f ps" \
      $name $arrival $count $start $target]
  }
}

set top_mean [register_mean_arrival]
set partition_latency [block_clock_latency]
puts [format "flow: top registers' mean clock arrival %.1f ps at SS, partition registers %.1f ps behind their pin" \
  $top_mean $partition_latency]
balance_block_clocks $block_clocks [expr {$top_mean - $partition_latency}]
