# Detailed routing stage

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_design {slow fast}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

detailed_route -output_drc $::env(LEVEL_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: detailed route left $violations violations"

save_stage
