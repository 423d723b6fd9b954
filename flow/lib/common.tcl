# Shared stage steps

set flow_lib [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set level_flow [file join [file dirname $flow_lib] $level]
set_thread_count $::env(THREADS)
source [file join $level_flow setup.tcl]

# Read the kit, the macros and the level's design, at the slow corner unless asked for both
proc load_design {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEFS) {
    read_lef $lef
  }

  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }

  set input $::env(STAGE_IN)
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::design
  } else {
    read_db $input
  }

  apply_cell_list
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_constraints $::env(SDC)
}

# Keep every step on the approved list
proc apply_cell_list {} {
  set handle [open $::env(DONT_USE) r]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line "\t"] 0]
    }
  }
  close $handle
  set_dont_use $names

  # Keep new flops off DFFHQx4, which has no scan twin
  set_dont_use [get_lib_cells */DFFHQx4_ASAP7_75t_*]
  puts "flow: [llength $names] cells off the approved list set dont_use"
}

# Read an SDC and stop on a name that matches nothing or an endpoint left unconstrained
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*not found} $sdc_log]
  if {$unmatched} {
    utl::error FLW 1 "$sdc: $unmatched constraint(s) match nothing"
  }
  check_constrained $sdc
}

proc check_constrained {sdc} {
  tee -quiet -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]

  # Until the chains are stitched after global placement, leave out the scan outputs, still tied, and the
  # scan inputs of flops, still on no net. Leave out flops fed by a hardened block's tied output too, which
  # its timing model shows as a pin without arcs.
  set faults {}
  foreach line [split $setup_log "\n"] {
    if {![info exists ::chains_stitched] && [regexp {^\s+scan_out\[\d+\]$} $line]} {
      continue
    }
    if {[regexp {^\s+(\S+)/D$} $line -> inst] && [driven_by_tied_block_pin $inst]} {
      continue
    }
    if {[regexp {^\s+(\S+)/SI$} $line -> inst] && [set found [find_inst $inst]] ne "NULL"
        && [[$found findITerm SI] getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^\s+\S} $line]} {
      lappend faults [string trim $line]
    }
  }
  if {[llength $faults]} {
    utl::error FLW 2 "$sdc leaves [llength $faults] endpoints, clocks or loops unchecked, first [lrange $faults 0 19]"
  }
  puts "flow: $sdc read, every endpoint constrained"
}

# Find an instance by the name that the timer prints, with or without escaped brackets
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# Whether a flop's D comes straight from a hardened block's output that has no timing arc
proc driven_by_tied_block_pin {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL" || [set net [[$inst findITerm D] getNet]] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [expr {$pin ne "NULL" && [llength [get_timing_edges -to $pin]] == 0}]
    }
  }
  return 0
}

# Stop on a macro outside the core, off the manufacturing grid, overlapping another or in an orientation that the plan bars
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      utl::error FLW 3 "macro $name is not placed"
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    if {$grid > 0 && ($x1 % $grid || $y1 % $grid)} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::macro_orients} {
      utl::error FLW 6 "macro $name has orientation [$inst getOrient], outside $::macro_orients"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        utl::error FLW 7 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  puts "flow: [llength $boxes] macros placed legally"
}

# Stop on a supply pin that is on no net or that the grid does not reach
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 8 "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(LEVEL_DIR)/grid_$net.rpt
  }
  puts "flow: every supply pin connected to the grid"
}

# Block every nth track of a layer over the whole die, starting with the first track
proc reserve_tracks {layer_name every} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set reserved 0
  for {set i 0} {$i < [llength $tracks]} {incr i $every} {
    set x [lindex $tracks $i]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  puts "flow: $reserved of [llength $tracks] $layer_name tracks reserved"
}

# Report setup slack at the slow corner
proc report_setup {stage} {
  set wns [sta::worst_slack -corner slow -max]
  set tns [sta::total_negative_slack -corner slow -max]
  puts [format "flow: %s setup at SS, WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
  report_checks -corner slow -path_delay max -group_path_count 3 -format end
  report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
}

# Count standard cells by Vt flavour, leaving out taps, fill and decap as the cell-list report does
proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      continue
    }
    dict incr counts $flavour
  }
  return $counts
}

proc report_vt_mix {stage} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares {}
  foreach {flavour name} {R RVT L LVT SL SLVT} {
    lappend shares [format "%s %d (%.1f%%)" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  puts "flow: $stage, $total standard cells, [join $shares {, }]"
}

# Stop when SLVT takes more than its share of the level's cells
proc check_slvt_share {} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double([dict get $counts SL]) / $total}]
  if {$share > $::max_slvt_share} {
    utl::error FLW 30 [format "SLVT is %.1f%% of the cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $::max_slvt_share}]]
  }
}

# Signal pins whose names start with each prefix in turn, buses in bit order
proc ordered_pins {prefixes} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set group -1
    for {set i 0} {$i < [llength $prefixes]} {incr i} {
      if {[string match "[lindex $prefixes $i]*" $name]} {
        set group $i
        break
      }
    }
    if {$group < 0} {
      continue
    }
    set bus $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    lappend keyed [list $group $bus $bit $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend names [lindex $entry 3]
  }
  return $names
}

# Spread pins evenly along one die edge between two coordinates, alternating layers, each on a track
proc place_pin_row {names side from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  if {!$count} {
    return
  }
  set pitch [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set offset [expr {double([lindex $tracks 0]) / $dbu}]
    set track [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set along [expr {$offset + $track * round(($to - ($i + 0.5) * $pitch - $offset) / $track)}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $side {
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
    }
    set size [expr {$horizontal ? [list 0.240 $width] : [list $width 0.240]}]
    place_pin -pin_name [lindex $names $i] -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "flow: %d pins on the %s edge, %.3f um apart on %s" $count $side $pitch [join $layers " and "]]
}

proc save_stage {} {
  # Tie the supply pins of the cells added since the grid was built
  global_connect
  write_db $::env(STAGE_OUT)
  puts "flow: wrote $::env(STAGE_OUT)"
}

# Report hold slack at each loaded corner
proc report_hold {stage} {
  foreach corner $::loaded_corners {
    set wns [sta::worst_slack -corner $corner -min]
    set tns [sta::total_negative_slack -corner $corner -min]
    puts [format "flow: %s hold at %s, WNS %.1f ps, TNS %.1f ps" $stage $corner $wns $tns]
  }
  report_checks -corner fast -path_delay min -group_path_count 3 -format end
}
