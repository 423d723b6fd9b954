# Global placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib scan.tcl]
load_design
check_macros

# Fan out the scan enable before placing: each estimate of its one net to every flop takes seconds
buffer_scan_enable 16

# Place timing driven at the planned density, reweighting nets once at 30% overflow,
# since each reweighting repairs the whole netlist virtually
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer}
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density $place_density -pad_left 1 -pad_right 1 \
  {*}$place_options

# Stitch the chains and fan out the scan enable again, both by location
stitch_scan_chains
buffer_scan_enable 16
check_constrained $::env(SDC)

# Buffer the ports, then repair slew, capacitance and fanout with approved cells
buffer_ports
estimate_parasitics -placement
repair_design

repair_scan_enable
estimate_parasitics -placement
report_setup "global placement"

save_stage
