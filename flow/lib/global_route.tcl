# Global routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib scan.tcl]
set clock_tree_built 1
load_design {slow fast}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set_wire_rc -clock -layer M5

# Route with the level's layer adjustments
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(LEVEL_DIR)/congestion.rpt -congestion_iterations $route_congestion_iterations -verbose

# Judge timing on the global routes
estimate_parasitics -global_routing
report_setup "global route"
report_hold "global route"

# A level may ask the hold repair below for more than its margin on some paths (its setup.tcl's
# tighten_hold and relax_hold), for that repair alone
set level_hold_steps [expr {[llength [info procs tighten_hold]] && [llength [info procs relax_hold]]}]
if {$level_hold_steps} {
  tighten_hold
  report_hold "global route, with the level's own hold targets"
}

# Repair on the routed estimates with a margin on slew and capacitance, since extraction reads the
# wires heavier, the scan enable's tree as well, and hold with unit-drive buffers only
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_scan_enable
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent -max_iterations 300 \
  -max_utilization $repair_max_utilization
set other_buffers [get_lib_cells [lmap name $hold_excluded_buffers {string cat */ $name}]]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
unset_dont_use $other_buffers
apply_cell_list
check_slvt_share

# Legalize and reroute what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Legalizing and rerouting can leave endpoints short again (three input paths at -5.2 ps of hold at FF,
# which routing kept, and after a hold round three multiplier paths at -46 ps of setup): repair what
# fails once more on the new routes, setup before hold, at most three times
proc repair_rounds {} {
  global repair_setup_margin repair_tns_percent repair_max_utilization other_buffers hold_margin
  for {set round 1} {$round <= 3} {incr round} {
    set setup_wns [sta::worst_slack -corner slow -max]
    set hold_wns [tcl::mathfunc::min {*}[lmap corner $::loaded_corners {sta::worst_slack -corner $corner -min}]]
    if {$setup_wns >= 0 && $hold_wns >= 0} {
      break
    }
    puts [format "flow: repair round %d after legalization, from setup WNS %.1f ps and hold WNS %.1f ps" \
      $round $setup_wns $hold_wns]
    global_route -start_incremental
    if {$setup_wns < 0} {
      repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent -max_iterations 300 \
        -max_utilization $repair_max_utilization
    }
    set_dont_use $other_buffers
    repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
    unset_dont_use $other_buffers
    apply_cell_list
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    estimate_parasitics -global_routing
  }
}
repair_rounds

# Slew and capacitance once more on the final routes, then timing again if that broke it. The hold
# buffers, resizing and legalization after the first repair leave nets over the margin: on the ninth
# pass's top, a BUFx2 net of 13 loads read 319 ps here and 366 ps after extraction, against 0.32 ns.
# A level may also bound the wires here (final_max_wire_length, um), where long ones read far heavier
# after extraction than on the global routes.
set wire_options {}
if {[info exists final_max_wire_length]} {
  lappend wire_options -max_wire_length $final_max_wire_length
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$wire_options
apply_cell_list
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
repair_rounds
check_slvt_share
if {$level_hold_steps} {
  report_hold "repaired global route, with the level's own hold targets"
  relax_hold
}
report_check_types -max_slew -max_capacitance -violators

report_setup "repaired global route"
report_hold "repaired global route"
report_vt_mix "global route"
report_design_area

# Fill the rows with each flavour's own fill, since the implants differ. ASAP7 has no antenna rules, so
# there is no antenna repair.
set fill_masters {}
foreach cell $filler_cells {
  foreach flavour {R L SL} {
    lappend fill_masters [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fill_masters
check_placement -verbose

save_stage
