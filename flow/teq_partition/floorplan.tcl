# teq_partition outline, macros and pins

# Sum standard cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization once the cells have grown
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_height [expr {0.270 * ceil(sqrt($core_area / $core_aspect) / 0.270)}]
set core_width [expr {0.054 * ceil($core_area / $core_height / 0.054)}]
puts [format "flow: cells %.0f um2 (x%.2f growth), macros %.0f um2, core %.3f x %.3f um at %.0f%%" \
  $cell_area $growth $macro_area $core_width $core_height [expr {100 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by master
set gram {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend gram [list [$inst getName] $inst] }
    fakeram7_64x256 { lappend staging [list [$inst getName] $inst] }
  }
}
set gram [lmap entry [lsort -index 0 $gram] {lindex $entry 1}]
set staging [lmap entry $staging {lindex $entry 1}]
if {[llength $gram] != 2 || [llength $staging] != 1} {
  utl::error FLW 10 "expected two fakeram_256x128 and one fakeram7_64x256, found [llength $gram] and [llength $staging]"
}

# Stand the SRAMs in columns from the west edge, pins mirrored to face east, each column centred.
# A column takes the next macro while it fits. The order puts one Gram macro west-most with the staging
# macro, and the other Gram macro alone in the east column, where the west column's nets pass it.
set order [concat [lindex $gram 0] $staging [lrange $gram 1 end]]
set columns {}
set column {}
set used 0.0
foreach inst $order {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set needed [expr {$used > 0 ? $used + $macro_channel + $height : $height}]
  if {[llength $column] && $needed > $core_top - $core_y - 2 * $macro_halo} {
    lappend columns $column
    set column {}
    set needed $height
  }
  lappend column $inst
  set used $needed
}
lappend columns $column

set x $core_x
foreach column $columns {
  set stack [expr {-$macro_channel}]
  set width 0.0
  foreach inst $column {
    set master [$inst getMaster]
    set stack [expr {$stack + $macro_channel + double([$master getHeight]) / $dbu}]
    set width [expr {max($width, double([$master getWidth]) / $dbu)}]
  }
  set y [expr {$core_top - 0.270 * round(($core_top - $core_y - $stack) / 2 / 0.270)}]
  foreach inst $column {
    set master [$inst getMaster]
    set y [expr {$y - double([$master getHeight]) / $dbu}]
    set y [expr {$core_y + 0.270 * floor(($y - $core_y) / 0.270)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    puts [format "flow: %s (%s) at %.3f %.3f %s" [$inst getName] [$master getName] $x $y [$inst getOrient]]
    set y [expr {$y - $macro_channel}]
  }
  set x [expr {$x + 0.054 * ceil(($width + $macro_channel) / 0.054)}]
}

# Spread the pins over the east edge by interface, then by bus bit
set names [ordered_pins {load_ clk rst_n mean_ eq_ scan_}]
place_pin_row $names east $core_y $core_top $pin_layers
