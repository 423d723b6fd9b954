# cuscus_teq settings

set design cuscus_teq

# Floorplan
set core_margin 2.16
set channel 12.0
set macro_halo 2.0
set bank_gap 4.0
set bank_inset 14.0
set macro_orients {R0 MY MX R180}
set reserved_layer M7
set reserved_every 3

# Power grid: VDD and VSS M7 straps one track wide on the two free tracks between a pair of reserved ones,
# every sixth pair, and an M8/M9 mesh. A strap's offset is to its centre, so 0.032 puts the first M7 strap
# (VSS) on the core's 34th track, the first after a reserved one.
# M9 runs at the 40 um bump pitch, its first strap VSS 18.36 um in from the die's corner and VDD half a
# pitch later, so that every 16 um pad of the bump array (17 by 9 VSS, 16 by 8 VDD) lies inside the die.
# M8 runs at half the bump pitch for each rail, in pairs (VSS, then VDD 4 um above), the first pair 6.61 um
# up, so that no rail's outermost M8 strap lies more than 10.6 um from the die's edge. M8 and M9 straps are
# 2.0 um wide, the layers' widest. With M8 at 0.4 ohm a square, single straps of 1.6 um at 40 um carried up
# to 2.1 mA a segment to the spine's clock buffers, and the static drop came to 1.59% against 1.5%. A second
# M8 stripe set in the same grid is dropped by pdngen without a message, so the mesh is one set. In the
# sixth pass, with VDD's M8 straps 10 um above VSS's and its lowest 20.4 um up, the partitions' edge rows
# at the die's south edge were fed down 12 um of M7 alone and drew 15.5 mV of VDD (2.21%, own IR check with
# the partitions' power spread), against 7.1 mV along the north edge, 8.6 um above its strap; the M7 straps,
# then every eleventh pair, are now 1.8 times as dense.
# The M7 straps run on to the die's edge. Ended at their outermost M8 strap, their last V7 cuts missed the
# 11 nm end enclosure (V7.M7.EN.1).
set grid_pin_layer M9
set upper_straps {
  {-layer M7 -width 0.032 -spacing 0.032 -pitch 1.152 -offset 0.032 -extend_to_boundary}
  {-layer M8 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.45}
  {-layer M9 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 16.2}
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

# Global placement's own options beyond timing-driven placement at the density above. At the default
# density step (max_phi_coef 1.05) the placer diverged at 13 to 19% overflow in every variant and reverted to
# a snapshot, leaving cells where legalization could not reach; at 1.02 it converged to 10%.
set place_options {-max_phi_coef 1.02}

# Timing repair after placement, on all failing endpoints, within the approved list's SLVT share
set repair_setup_margin 0
set repair_tns_percent 100
# The partitions and banks count as used area and fill most of the core, so the cap is high
set repair_max_utilization 95
set max_slvt_share 0.25

# Clock tree, LVT buffers. The partitions' clock pins are taken off the tree and fed from the source through
# a buffer and a measured delay chain (clock.tcl beside this file); the banks are hung on the register tree
# afterwards.
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Leaves of 16 sinks within 40 um: at 20 within 50, a gated leaf of the result collector spanned 83 um and
# its far pins came to 63 ps of slew at TT
set clock_cluster_size 16
set clock_cluster_diameter 40
set clock_balance_levels 1
set sram_masters {fakeram7_256x256}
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


# Hold repair with BUFx2 alone, with the same margin as the partition
set hold_margin 10
set hold_max_buffer_percent 40
set hold_excluded_buffers {BUFx3* BUFx4* BUFx5* BUFx6f* BUFx8* BUFx10* BUFx12* BUFx16f* BUFx24* BUFx2_ASAP7_75t_SL}

# The hold repair on the global routes works further on the paths from the partitions' outputs into the
# spine, by an early derate of 0.90 on the partitions' arcs for that repair alone, against the constraints'
# 0.95: flat timing at FF read these paths below the top's own timing through the partition's views, by
# 11.6 ps at worst in the eighth pass, and missed by 0.9 ps in the ninth, whose capturing registers were
# already RVT. The arcs from clk to eq_data read 329 to 394 ps at FF in the partition's early views, about
# 60 ps over the routed views, so the derate asks about 13 to 17 ps more. relax_hold gives back the
# constraints' 0.95.
set partition_hold_derate 0.90
proc tighten_hold {} {
  set_timing_derate -early $::partition_hold_derate -cell_delay [get_lib_cells */teq_partition]
}
proc relax_hold {} {
  set_timing_derate -early 0.95 -cell_delay [get_lib_cells */teq_partition]
}

# Repair of slew and capacitance aims 20% inside the limits, since extraction reads the wires heavier
# than the global routes: with no margin, 204 scan-enable pins came out at up to 0.352 ns against 0.32, and
# at 10% 188 pins were over after routing, most of them by under 0.1 ns
set slew_margin 20
set cap_margin 20

# Wires at most 200 um after the global route's last slew repair: in the ninth pass the 236 um wire from
# scan_out[140]'s flop to its port buffer read 242 ps there and 355 ps after extraction
set final_max_wire_length 200

# Routing
set min_routing_layer M2
set max_routing_layer M7
set route_congestion_iterations 60
# Derate the top's layers by 15%, not the partition's 25%: at 25% global routing still overflowed 2,679 times
# around the channels' mouths after two rounds and worked through its extra rounds at about one a minute
set routing_adjustments {M2-M7 0.15}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Scan ports after the clock tree: a buffer at each port that has none, and hold on the scan inputs repaired
# 30 ps beyond the margin above, by clock
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_input_hold_margin 30
set scan_input_clocks {{clk 0 169} {hclk 170 171}}

# Scan
set scan_clocks {{clk 128 169} {hclk 170 171}}
set max_chain_length 500

# Stitch the chains again after the clock tree, in the tree's order
set scan_restitch 1
