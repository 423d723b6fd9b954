# Timing ECO stage on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
set clock_tree_built 1

# The typical corner is loaded for the clock slew, which sign-off limits there
load_design {slow fast typical}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# Time on the final stage's extracted wires, with the constraints read again on them: the port budgets hang
# on the register nearest the clock's mean arrival (at_mean_arrival), which is picked when the SDC is read,
# and load_design reads it before any extraction. Picked on unextracted wires, the top's reference register
# in the fifteenth pass was clocked 19.8 ps later than sign-off's, so the ECO read +10.9 ps of hold at SS on
# a scan input that sign-off found 8.9 ps short.
foreach corner $::loaded_corners {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}
read_constraints $::env(SDC)
report_setup "routed"
report_hold "routed"

# Rename each net that bears a port's name but no longer carries the port. The top's port stage moves a
# scan output onto its buffer's new net and leaves the flop's net under the port's name, which a netlist
# reader joins to the port: sign-off then found a loop through each buffer and two drivers on each port.
proc rename_port_shadows {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$port getNet] eq $net} {
      continue
    }
    set new "[regsub -all {[^A-Za-z0-9]+} $name _]internal"
    $net rename $new
    dict set renamed $name $new
  }
  puts "flow: [dict size $renamed] nets that bore a port's name renamed"
  return $renamed
}
set renamed_nets [rename_port_shadows]

# Copy the extraction with the renamed nets in its name map, where each net is named once
proc copy_spef {from to} {
  if {![dict size $::renamed_nets]} {
    file copy -force $from $to
    return
  }
  set script [open $to.sed w]
  dict for {name new} $::renamed_nets {
    set pattern [string map {[ {\[} ] {\]}} $name]
    puts $script "s/^\\(\\*\[0-9\]*\\) $pattern\$/\\1 $new/"
  }
  close $script
  exec sed -f $to.sed $from > $to
  file delete $to.sed
}

# Keep the routed level as it is when nothing fails
set out [file rootname $::env(STAGE_OUT)]
proc keep_routed_level {} {
  if {[dict size $::renamed_nets]} {
    set out [file rootname $::env(STAGE_OUT)]
    save_stage
    write_def $out.def
    write_verilog -remove_cells {TAPCELL* FILLER*} $out.v
    copy_spef [file rootname $::env(STAGE_IN)].spef $out.spef
    return
  }
  foreach extension {odb def v spef} {
    set copy [file rootname $::env(STAGE_OUT)].$extension
    file copy -force [file rootname $::env(STAGE_IN)].$extension $copy

    # Date the copy now, since make would otherwise find it older than its key
    file mtime $copy [clock seconds]
  }
}
# Hold margin by level on the paths between registers: flat timing reads hold inside a partition 4 to 6 ps
# worse than the partition alone, so the partition keeps 4 ps. The top kept 2 ps until the sixth pass, whose
# flat timing missed hold at FF by 0.3 ps from u_partition1's eq_data[245] into u_spine1 while the top
# through the partition's view read no hold slack under +4.3 ps; it keeps 6 ps. Until the ninth pass the
# swaps passed the margins to find_timing_paths in seconds, which takes ps, so they worked to 0 ps.
set eco_hold_margin [dict get {teq_partition 4 cuscus_teq 6} $level]

# Hold margin on the paths from and to ports. The partition's port paths keep their budgets and no more,
# since a swap on them would change the views that the top is built on; the top keeps its 6 ps there too.
set eco_port_hold_margin [dict get {teq_partition 0 cuscus_teq 6} $level]

# Rerouting by level. The ECO's detailed route stopped on a pin without access point (DRT-1231) in three
# attempts in the partition, each time on a scan pin of a register that the ECO had not touched. At the top
# it worked over the whole die: every net still had its guides in a fresh session. With guides kept on the
# 60 rerouted nets alone (ninth pass), track assignment covered those nets only, but the first pass still
# walked the whole die, with 769 violations 60% into it, and took all 47 GB and the swap on 12 threads; it
# was stopped. In the fourteenth pass the partition's patch (10 hold buffers and one clock driver clone,
# 22 nets) routed over the whole die again and left 121 spacing violations on M1 and M2 between the
# clock trees' root nets and the rails, on nets it had not touched, through 16 passes. Both levels take
# Vt swaps only until the route stays within its patch.
set eco_route [dict get {teq_partition 0 cuscus_teq 0} $level]

proc eco_slacks {} {
  set ::setup_wns [sta::worst_slack -corner slow -max]
  set ::hold_wns [tcl::mathfunc::min {*}[lmap corner $::loaded_corners {sta::worst_slack -corner $corner -min}]]
  set ::slew_pins [llength [vt_slew_violators]]
  set ::clock_slew_pins [llength [clock_pins_over 60]]
}
eco_slacks
puts [format "flow: routed, setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d clock pins over 60 ps at TT" \
  $setup_wns $hold_wns $slew_pins $clock_slew_pins]
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_pins == 0 && $clock_slew_pins == 0} {
  puts "flow: no violation on the routed wires, the level is kept as it is"
  keep_routed_level
  exit
}

# Register swaps for hold by level. The partition's swaps change its boundary timing, and so its views, so
# they are made only while no later stage of the top is built on the routed partition's views; both levels
# swap registers wherever no combinational cell is left to slow. In the fourteenth pass two shift paths of
# the partition from eq_data registers into the lane register file's scan inputs kept -1.8 and -0.1 ps of
# hold at SS with nothing between them to slow.
set eco_register_swaps [dict get {teq_partition 1 cuscus_teq 1} $level]

# Hold margin at the top on the paths from the partitions' outputs. Flat timing of the eighth pass read
# the worst of them (u_partition1 eq_data[11] into u_spine1) 11.6 ps worse than the top through the
# partition's view, so those paths keep 14 ps at the top.
set eco_boundary_hold_margin 14

# Capture clock swaps for hold by level: where an endpoint stays short with nothing left to slow on its data
# path, such as a scan input fed straight from a port, its capture clock's buffers go one flavour faster
# from the leaf upward. The partition takes none, since they would change the clock latency in its views.
set eco_clock_swaps [dict get {teq_partition 0 cuscus_teq 1} $level]

# First without new wires: clock slew, slew, setup, then hold in the functional mode and again with the
# scan enable held on, since sign-off times shift mode's scan-in paths for hold and the functional
# constraints leave them untimed
set ::vt_swaps 0
vt_swap_clock_slew 60 2
vt_swap_slew 3
vt_swap_setup 0 4
proc eco_swap_hold {} {
  vt_swap_hold $::eco_port_hold_margin 20 3
  vt_swap_hold $::eco_hold_margin 20 3 internal
  if {!$::eco_register_swaps} {
    return
  }
  vt_swap_hold_registers $::eco_hold_margin 20
  vt_swap_hold_registers $::eco_boundary_hold_margin 20 boundary
  if {$::eco_clock_swaps} {
    vt_swap_hold_clock $::eco_hold_margin 0 4
    vt_swap_hold $::eco_port_hold_margin 20 3
    vt_swap_hold $::eco_hold_margin 20 3 internal
    vt_swap_hold_registers $::eco_hold_margin 20
  }
}
eco_swap_hold
set_case_analysis 1 [get_ports scan_en]
eco_swap_hold
set_case_analysis 0 [get_ports scan_en]
check_slvt_share
eco_slacks
puts [format "flow: after %d Vt swaps, setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit, %d clock pins over 60 ps at TT" \
  $::vt_swaps $setup_wns $hold_wns $slew_pins $clock_slew_pins]

# Write the level with the swaps: the wires are those of the routed level, and so is its extraction
if {$::vt_swaps > 0} {
  save_stage
  write_def $out.def
  write_verilog -remove_cells {TAPCELL* FILLER*} $out.v
  copy_spef [file rootname $::env(STAGE_IN)].spef $out.spef
} else {
  keep_routed_level
}
if {($setup_wns >= 0 && $hold_wns >= 0 && $slew_pins == 0 && $clock_slew_pins == 0) || !$eco_route} {
  report_setup "after the ECO"
  report_hold "after the ECO"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_vt_mix "after the ECO"
  report_design_area
  if {!$eco_route} {
    puts "flow: no rerouting at this level, the level with the Vt swaps is kept"
  }
  exit
}

# Note every cell's master and place, to find what the repair touches
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair what the swaps left on the extracted parasitics: slew and capacitance, setup, then hold with
# unit-drive buffers in both modes, as above. The extracted wires need a small margin only: the placement
# stages' margin would buffer every net near its limit, and each buffer's nets must be routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
if {$setup_wns < 0} {
  repair_timing -setup -setup_margin 0 -max_iterations 200 -max_utilization $repair_max_utilization
}
if {$hold_wns < 0} {
  set other_buffers [get_lib_cells [lmap name $hold_excluded_buffers {string cat */ $name}]]
  set_dont_use $other_buffers
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $other_buffers
}
apply_cell_list
check_slvt_share

# Clone the driver of each clock net that still has pins over the clock slew limit at TT, onto the same
# input net, and hang those pins on the clone, placed at their centre. The swaps left only wire-bound
# leaves there, whose far pins a faster driver does not reach.
proc clone_clock_drivers {limit_ps} {
  set block [ord::get_db_block]
  set by_net {}
  foreach pin [clock_pins_over $limit_ps] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {name pins} $by_net {
    set driver [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getFirstOutput]
    set master [[$driver getInst] getMaster]
    set input [[[$driver getInst] findITerm A] getNet]
    set clone [odb::dbInst_create $block $master eco_clock_clone_$index]
    set net [odb::dbNet_create $block eco_clock_net_$index]
    $net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts "flow: $name: [llength $pins] clock pins over $limit_ps ps moved to [$clone getName] ([$master getName])"
    incr index
  }
}
if {$clock_slew_pins > 0} {
  clone_clock_drivers 60
}

# Only new and resized cells move: every unchanged cell is locked around the legalization, so that no routed
# neighbour loses its pin access
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "flow: [llength $locked] unchanged cells locked for the legalization"

# Keep a site free on each side of every new or moved cell, so that no routed neighbour's pin loses its
# access point to it (DRT-1231)
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  set_placement_padding -instances $moved -left 1 -right 1
}
detailed_placement
if {[llength $moved]} {
  set_placement_padding -instances $moved -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute every net on a cell that is new, resized or moved
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: rerouting [dict size $touched] nets"
global_route -end_incremental

# The router takes a net with guides as one to route, and a fresh session finds guides on every net: their
# track assignment and first pass then cover the whole die. Only the rerouted nets keep theirs.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $touched [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "flow: guides cleared on $cleared routed nets"

# The router can stop on a pin without access point next to a new cell (DRT-1231). The level with the Vt
# swaps, written above, is then kept and its violations stay for sign-off to report.
if {[catch {detailed_route -output_drc $::env(LEVEL_DIR)/eco_drc.rpt -verbose 1 -droute_end_iter 16} message]} {
  puts "flow: the ECO's detailed route stopped: $message"
  puts "flow: the level with the Vt swaps is kept"
  puts [format "flow: kept with setup WNS %.1f ps, hold WNS %.1f ps and %d pins over their slew limit" $setup_wns $hold_wns $slew_pins]
  exit
}

# Keep the level with the Vt swaps, written above, unless the new wires are clean. The ECO's route stops
# after 16 passes, since a patch that has not converged by then would hold the whole run.
set violations [detailed_route_num_drvs]
puts "flow: detailed route left $violations violations"
if {$violations > 0} {
  puts "flow: the ECO's wires are not clean, the level with the Vt swaps is kept"
  puts [format "flow: kept with setup WNS %.1f ps, hold WNS %.1f ps and %d pins over their slew limit" $setup_wns $hold_wns $slew_pins]
  exit
}

# Fill again, write the level, then extract and time it
set fill_masters {}
foreach cell $filler_cells {
  foreach flavour {R L SL} {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage
write_def $out.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $out.spef
}
read_constraints $::env(SDC)
report_setup "after the ECO"
report_hold "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_mix "after the ECO"
report_design_area
