# Placement timing repair stage

source [file join [file dirname [info script]] common.tcl]
load_design
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
estimate_parasitics -placement
report_setup "detailed placement"
report_vt_mix "detailed placement"

# Bound each repair pass. On the placement before the accumulator fix the worst slack settled within 450
# moves, and the rest went to endpoints that no move improved, at about one move a second.
set repair_max_iterations 600

# Repair setup with LVT and RVT first, so that SLVT goes only where sizing and buffering fall short
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_max_iterations \
  -max_utilization $repair_max_utilization -verbose
report_setup "repair without SLVT"
report_vt_mix "repair without SLVT"

# Allow SLVT on the approved cells, then put the list back over them
unset_dont_use $slvt
apply_cell_list
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent -max_iterations $repair_max_iterations \
  -max_utilization $repair_max_utilization -verbose
report_setup "repair with SLVT"
report_vt_mix "repair with SLVT"
check_slvt_share

# Legalize the resized and new cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_setup "legalized repair"
report_vt_mix "legalized repair"
report_design_area

save_stage
write_verilog [file rootname $::env(STAGE_OUT)].v
