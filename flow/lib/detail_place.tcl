# Detailed placement stage

source [file join [file dirname [info script]] common.tcl]
load_design
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}

# Legalize and improve
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_setup "detailed placement"
report_design_area

save_stage
