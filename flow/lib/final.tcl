# Final stage: parasitics, netlist and reports of the routed level

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_design {slow fast}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# Write the database and DEF first, since extraction drops the router's patches
set out [file rootname $::env(STAGE_OUT)]
save_stage
write_def $out.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out.v

# Extract and time at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $out.spef
}

# Read the constraints again, so that the port budgets' reference register is picked on the extracted wires
# as sign-off picks it
read_constraints $::env(SDC)
report_setup "routed"
report_hold "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_vt_mix "routed"
report_design_area
