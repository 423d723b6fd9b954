# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib scan.tcl]
load_design

# Swap in scan flops first so that the core is sized for them
swap_scan_flops

# Size the outline, place macros and pins
source [file join $level_flow floorplan.tcl]
check_macros

# Insert taps, cutting rows inside the macro halos
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage
