# Power grid stage

source [file join [file dirname [info script]] common.tcl]
load_design

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid, M1 and M2 rails under M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add the level's straps above M6
foreach strap $upper_straps {
  add_pdn_stripe -grid core {*}$strap
}
foreach connect $upper_connects {
  add_pdn_connect -grid core {*}$connect
}

# Join hardened blocks' M6 straps from above
if {[llength $block_masters]} {
  define_pdn_grid -name blocks -voltage_domains CORE -macro -orient {R0 R180 MX MY} -cells $block_masters
  foreach connect $block_connects {
    add_pdn_connect -grid blocks {*}$connect
  }
}

# Reach the SRAMs' M4 supply pins from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Reserve the level's tracks for the SoC's buses only now. With the reservation's obstructions in place,
# pdngen drops every M6 to M7 via beside them and stops with PDN-0179, so the grid keeps off those
# tracks by its own offsets instead, and the floorplan check holds it to them.
if {[info exists reserved_layer]} {
  reserve_tracks $reserved_layer $reserved_every
}
check_supplies

save_stage
