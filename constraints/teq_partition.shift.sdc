# teq_partition scan shift mode

# Units are ps and fF, as in the kit's Liberty

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift through every chain
set_case_analysis 1 [get_ports scan_en]

# Spine repeaters drive every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Drive the clock too, except while the timing views are written: there its driving cell would add to every
# arc of the views and hide hold at the top
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# On-chip variation, with twice the margin on the typical-only SRAM views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports keep their functional budgets, derived in the functional constraints

# Load and mean streams from the spine
set spine_inputs [get_ports {rst_n load_* mean_*}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Results to the spine
set_output_delay {*}$outside -max 250 [get_ports eq_*]

# Hold eq_ changes back 40 ps past the clock so that the partition's own hold repair pads the boundary.
# The figure covers 30 ps of residual skew between the top's tree and the partition's and the spine register's hold.
set_output_delay {*}$outside -min -40 [get_ports eq_*]

# Scan ports
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
