# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib clock_tree.tcl]
source [file join $flow_lib scan.tcl]
load_design {slow fast}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}

# Estimate clock wires on M5, which the tree's trunks take, instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock. The tree builder would put them on a macro tree of their own, clocked well
# ahead of the registers, and hold repair at their inputs would then run out of room.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend macro_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "flow: [llength $macro_clocks] SRAM clock pins taken off the tree"

# Take the hardened blocks off the tree too. Balanced against the insertion delay in their views, the
# registers of the level would sit behind long delay chains, about 730 ps in, where OCV and the corners'
# spread turn the tree's skew into thousands of hold misses. Each block is fed early instead, from the
# clock's source through a buffer of its own, so that its registers land near the level's.
set block_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend block_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "flow: [llength $block_clocks] block clock pins taken off the tree"

# Build the register tree with LVT buffers, keeping the levels of gated and free branches alike where the
# level asks for it
set tree_options {}
if {$clock_balance_levels} {
  lappend tree_options -balance_levels
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each SRAM a clock buffer of its own beside its pin, fed from the tree net nearby that clocks it
# closest to its target, about 25 ps ahead of the registers' mean (R8). The buffer keeps the SRAM's pin
# and wire off the tree's nets, whose other sinks would be slowed.
set target [expr {[register_mean_arrival] - $sram_clock_lead}]
hang_sram_clocks $macro_clocks $target

# Feed each block from the clock's source net through a strong buffer beside its pin
foreach entry $block_clocks {
  lassign $entry inst root
  hang_block_clock $inst $root
}
if {[llength $block_clocks]} {
  estimate_parasitics -placement
  repair_clock_nets
}
estimate_parasitics -placement

# Then the level's own steps on the tree, where it has them: the top balances its blocks' feed there
set level_clock_steps [file join $level_flow clock.tcl]
if {[file exists $level_clock_steps]} {
  source $level_clock_steps
  estimate_parasitics -placement
}

# Buffer the leaves whose clock pins still read over 55 ps at SS, in groups of the tree's cluster size and
# diameter (the top balances its partitions' feed before this, which the buffers move by under a ps)
buffer_slow_clock_leaves 55 $clock_cluster_size $clock_cluster_diameter BUFx8_ASAP7_75t_L

# Keep the tree alone for inspection
write_db [file rootname $::env(STAGE_OUT)]_tree.odb

# Read the constraints again with the tree built, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_sram_clocks

# Stitch the chains again in the tree's order, where the level asks for it
if {$scan_restitch} {
  restitch_scan_chains
  estimate_parasitics -placement
}
report_clock_skew -setup
report_clock_skew -hold
report_setup "clock tree"
report_hold "clock tree"

# Repair setup, within the SLVT share
set repair_max_iterations 600
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent \
  -max_iterations $repair_max_iterations -max_utilization $repair_max_utilization
check_slvt_share

# Repair hold at both corners with unit-drive buffers only. The scan flops' SI pins keep their hold checks
# in the functional mode, so this also pads the shift paths; the shift mode can't be timed here, since
# OpenSTA passes no clock through a clock gate whose test enable is held high.
set other_buffers [get_lib_cells [lmap name $hold_excluded_buffers {string cat */ $name}]]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization -max_buffer_percent $hold_max_buffer_percent
unset_dont_use $other_buffers
apply_cell_list

# The hold buffers and the tree's placement load the scan enable's tree again
repair_scan_enable

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_setup "legalized clock tree"
report_hold "legalized clock tree"
report_vt_mix "clock tree"
report_design_area

save_stage
write_verilog [file rootname $::env(STAGE_OUT)].v
