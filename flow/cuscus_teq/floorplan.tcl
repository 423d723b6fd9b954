# cuscus_teq outline, partitions, banks and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and the banks by master, in name order
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    teq_partition { lappend partitions [list [$inst getName] $inst] }
    fakeram7_256x256 { lappend banks [list [$inst getName] $inst] }
  }
}
set partitions [lmap entry [lsort -index 0 $partitions] {lindex $entry 1}]
set banks [lmap entry [lsort -index 0 $banks] {lindex $entry 1}]
if {[llength $partitions] != 4 || [llength $banks] != 4} {
  utl::error FLW 11 "expected four teq_partition and four fakeram7_256x256, found [llength $partitions] and [llength $banks]"
}

# Size the outline from the partition: 2 H_p + c tall and twice that wide, so the spine is
# S = 2 (2 H_p + c) - 2 W_p, which is H_p + 2c for an exact 3:2 partition. The partition's die margins
# make it slightly narrower than 3:2, and the spine takes up the difference. The height rounds down to
# whole rows, so that the channels stay at most c high.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set spine [expr {2 * (2 * $partition_height + $channel) - 2 * $partition_width}]
set core_width [expr {0.054 * ceil((2 * $partition_width + $spine) / 0.054)}]
set core_height [expr {0.270 * floor((2 * $partition_height + $channel) / 0.270)}]
puts [format "flow: partition %.3f x %.3f um, spine %.3f um, core %.3f x %.3f um" \
  $partition_width $partition_height $spine $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the partitions in the corners, mirrored so that every pin edge faces the spine.
# Their M4 pins sit 12 nm above a 48 nm step of their own origin, so a north copy starts on the step
# and a copy mirrored about x ends 24 nm above one, which keeps every pin on the top's M4 tracks.
set west $core_margin
set east [expr {$core_margin + $core_width - $partition_width}]
set south [expr {0.024 - $partition_height + 0.048 * ceil(($core_margin + $partition_height - 0.024) / 0.048)}]
set north [expr {0.048 * floor(($core_margin + $core_height - $partition_height) / 0.048)}]
foreach inst $partitions corner {NW NE SW SE} orient {R0 MY MX R180} {
  set x [expr {[string index $corner 1] eq "W" ? $west : $east}]
  set y [expr {[string index $corner 0] eq "S" ? $south : $north}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "flow: %s %s at %.3f %.3f %s" [$inst getName] $corner $x $y $orient]
}

set channel_low [expr {$south + $partition_height}]
set channel_high [expr {$north}]

# Keep the two channels between the north and south partitions for routing alone. With rows there, the
# placer filled them with about 11,500 spine cells, and global routing then overflowed at the west channel's
# mouth and detoured the stream buses over the partitions. Placement blockages did not move the global
# placer, so the rows themselves are cut back to the spine wherever they reach into a channel.
set spine_west [expr {$west + $partition_width}]
set spine_east [expr {$east}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {$high <= $channel_low || $low >= $channel_high} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set from [expr {round($spine_west * $dbu)}]
  set to [expr {round($spine_east * $dbu)}]
  set sites [expr {($to - $from) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $from $y $orient HORIZONTAL $sites $site_width
  incr cut
}
puts [format "flow: %d rows cut back to the spine, channels %.3f um high left to routing" $cut \
  [expr {$channel_high - $channel_low}]]

# Place the banks in a 2x2 block in the spine, pin edges facing the transform engine between the columns
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set middle [expr {$core_margin + $core_height / 2}]
foreach inst $banks corner {NW NE SW SE} orient {MY R0 MY R0} {
  set x [expr {[string index $corner 1] eq "W" ? $spine_west + $bank_inset : $spine_east - $bank_inset - $bank_width}]
  set y [expr {[string index $corner 0] eq "S" ? $middle - $bank_gap / 2 - $bank_height : $middle + $bank_gap / 2}]
  set x [expr {0.054 * round($x / 0.054)}]
  set y [expr {$core_margin + 0.270 * round(($y - $core_margin) / 0.270)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "flow: %s bank %s at %.3f %.3f %s" [$inst getName] $corner $x $y $orient]
}

# Place pins on the spine's two ends: clocks, resets, AHB-Lite and the sample streams at the north end,
# scan and the LLR streams at the south end. In the channels, 267 tone pins and 278 LLR pins pulled the spine's
# stream logic into them, the global placer diverged at 14 to 18% overflow, and the buses detoured over the
# partitions; each end of the spine has room for all of its pins 0.3 um apart.
# The clocks and resets go between the two sample streams, near the middle of the north end, so that the
# partitions' clock trunks reach the four pins over similar lengths
set north_pins [concat [ordered_pins {ahb_ s_gram_}] [ordered_pins {clk rst_n hclk hresetn}] [ordered_pins {s_tone_}]]
place_pin_row $north_pins north $spine_west $spine_east {M5}
place_pin_row [ordered_pins {scan_ s_llr_ m_llr_}] south $spine_west $spine_east {M5}
