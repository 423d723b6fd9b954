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

# Power grid: one-track M7 straps on the two free tracks between reserved ones, every eleventh gap, and an
# M8/M9 mesh at the 40 um bump pitch with the two rails half a pitch apart
set grid_pin_layer M9
set upper_straps {
  {-layer M7 -width 0.032 -spacing 0.032 -pitch 2.112 -offset 0.016}
  {-layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 2.0}
  {-layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 2.0}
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
set scan_clocks {{clk 128 151} {hclk 152 153}}
set max_chain_length 500
