# teq_partition settings

set design teq_partition

# Floorplan
set core_aspect 1.5
set utilization 0.54
set core_margin 2.16

# Grow the synthesized cell area, scan flops included, by 14% before sizing the core, for the clock tree,
# hold buffers and repair. With 24% the routed partition came out at 49.7% against 54%.
set growth 1.14
set macro_halo 2.0
set macro_channel 12.0
set macro_orients {MY}
# Put every pin on M4. The kit's M4 and M6 tracks are offset by 12 and 16 nm, so a copy mirrored
# about x (SW, SE) cannot have pins on both layers on the top's tracks at once.
set pin_layers {M4}

# Power grid, pins on the M6 straps
set grid_pin_layer M6
set upper_straps {}
set upper_connects {}
set block_masters {}

# Placement
set place_density 0.68
set tap_distance 25

# Global placement's own options beyond timing-driven placement at the density above
set place_options {}

# Timing repair after placement, on all failing endpoints, within the approved list's SLVT share
set repair_setup_margin 0
set repair_tns_percent 100
set repair_max_utilization 60
set max_slvt_share 0.25

# Clock tree, LVT buffers, with the SRAMs hung on the register tree afterwards. Leaf clusters of at most
# 16 sinks within 40 um: with 20 sinks and 50 um, four register clock pins came out at 61.9 ps of slew at
# TT against 60.
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 40
set clock_balance_levels 0
set sram_masters {fakeram_256x128 fakeram7_64x256}
set sram_clock_pin clk
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead 25

# Feed an SRAM's buffer from a tree net whose driver stands within 150 um, first estimating 60 ps through
# the buffer and its wires, then measuring it, for up to four rounds or until within 10 ps of the target,
# and keep the best feed
set sram_clock_reach 150
set sram_clock_delay 60
set sram_clock_rounds 4
set sram_clock_tolerance 10

# Hold repair with BUFx2 alone, the approved list's unit-drive buffer, leaving 10 ps for the 4 to 6 ps
# by which hold inside a block reads worse in flat timing
set hold_margin 10
set hold_max_buffer_percent 20
set hold_excluded_buffers {BUFx3* BUFx4* BUFx5* BUFx6f* BUFx8* BUFx10* BUFx12* BUFx16f* BUFx24* BUFx2_ASAP7_75t_SL}

# Repair of slew and capacitance aims inside the limits, since extraction reads the wires heavier than
# the global routes: with no margin, 204 scan-enable pins came out at up to 0.352 ns against 0.32, and
# with 10% (third to ninth passes) 18 pins at up to 0.351 ns. Slew aims 20% inside, as at the top.
set slew_margin 20
set cap_margin 10

# The hold repair on the global routes works 15 ps beyond its margin on the paths from the spine's and
# the scan inputs, by taking their minimum input delay 15 ps earlier for that repair alone: the port path
# from load_data[2] read +10.0 ps at FF on the global routes of the third pass and -3.6 ps after
# extraction, and kept -1.7 ps after the ECO's swaps. relax_hold gives back the constraints' own 0 ps.
set port_hold_extra 15
set port_hold_inputs {rst_n load_* mean_* scan_in*}
proc tighten_hold {} {
  set_input_delay {*}$::outside -min [expr {-$::port_hold_extra}] [get_ports $::port_hold_inputs]
}
proc relax_hold {} {
  set_input_delay {*}$::outside -min 0 [get_ports $::port_hold_inputs]
}

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Scan
set scan_clocks {{clk 0 31}}
set max_chain_length 500
set scan_restitch 0
set route_congestion_iterations 60
set routing_adjustments {M2-M6 0.25}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
