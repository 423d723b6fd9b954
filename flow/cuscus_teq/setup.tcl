# cuscus_teq settings

set design cuscus_teq

# Floorplan
set core_margin 2.16
set channel 10.0
set macro_halo 2.0
set bank_gap 4.0
set bank_inset 14.0
set macro_orients {R0 MY MX R180}
set reserved_layer M7
set reserved_every 3

# Power grid: VDD and VSS M7 straps one track wide on the two free tracks between a pair of reserved ones,
# every eleventh pair, and an M8/M9 mesh at the 40 um bump pitch. A strap's offset is to its centre, so
# 0.032 puts the first M7 strap (VSS) on the core's 34th track, the first after a reserved one.
# The mesh's first straps are VSS, 10.36 um up and 18.36 um in from the die's corner, and VDD follows half
# a pitch later, so that every 16 um pad of the bump array (17 by 9 VSS, 16 by 8 VDD) lies inside the die.
set grid_pin_layer M9
set upper_straps {
  {-layer M7 -width 0.032 -spacing 0.032 -pitch 2.112 -offset 0.032}
  {-layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 8.2}
  {-layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 16.2}
}
set upper_connects {
  {-layers {M6 M7} -cut_pitch 0.078}
  {-layers {M7 M8}}
  {-layers {M8 M9} -cut_pitch 0.114}
}
set block_masters {teq_partition}
set block_connects {
  {-layers {M6 M7} -cut_pitch 0.078}
}

# Placement
set place_density 0.60
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan
set scan_clocks {{clk 128 167} {hclk 168 169}}
set max_chain_length 500
