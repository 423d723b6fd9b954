# Timing ECO stage on the routed database

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_design {slow fast}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# Time on the final stage's extracted wires
foreach corner $::loaded_corners {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}
report_setup "routed"
report_hold "routed"

# Keep the routed level as it is when nothing fails
set out [file rootname $::env(STAGE_OUT)]
proc keep_routed_level {} {
  foreach extension {odb def v spef} {
    set copy [file rootname $::env(STAGE_OUT)].$extension
    file copy -force [file rootname $::env(STAGE_IN)].$extension $copy

    # Date the copy now, since make would otherwise find it older than its key
    file mtime $copy [clock seconds]
  }
}
set setup_wns [sta::worst_slack -corner slow -max]
set hold_wns [tcl::mathfunc::min {*}[lmap corner $::loaded_corners {sta::worst_slack -corner $corner -min}]]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "flow: no violation on the routed wires, the level is kept as it is"
  keep_routed_level
  exit
}

# Note every cell's master and place, to find what the repair touches
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted parasitics, setup first, then hold with unit-drive buffers
remove_fillers
global_route -start_incremental
if {$setup_wns < 0} {
  repair_timing -setup -setup_margin 0 -max_iterations 200 -max_utilization $repair_max_utilization
}
set other_buffers [get_lib_cells [lmap name $hold_excluded_buffers {string cat */ $name}]]
set_dont_use $other_buffers
repair_timing -hold -hold_margin 2 -max_utilization $repair_max_utilization
unset_dont_use $other_buffers
apply_cell_list
check_slvt_share
detailed_placement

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

# The router can stop on pins that have lost their access points next to new cells, on nets that were not
# touched. Rerouting those nets as well turned into a rip-up of the whole partition, so the routed level is
# then kept without the repair, and its violations stay for sign-off to report.
set route_log ""
if {[catch {tee -variable route_log {detailed_route -output_drc $::env(LEVEL_DIR)/eco_drc.rpt -verbose 1}} message]} {
  if {![regexp {does not have access point} $route_log]} {
    error $message
  }
  puts "flow: the ECO's detailed route stopped on pins without access points, the routed level is kept unrepaired"
  puts [format "flow: kept with setup WNS %.1f ps and hold WNS %.1f ps" $setup_wns $hold_wns]
  keep_routed_level
  exit
}
puts "flow: detailed route left [detailed_route_num_drvs] violations"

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
report_setup "after the ECO"
report_hold "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_mix "after the ECO"
report_design_area
