# cuscus_teq functional mode

# Units are ps and fF, as in the kit's Liberty

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan off so that capture paths are timed through the scan flops' data pins and the reset synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation, with twice the margin on the typical-only SRAM views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Tone and Gram streams from the sample buffer
set sample_inputs [get_ports {s_tone_tdata* s_tone_tuser* s_tone_tvalid s_tone_tlast s_gram_tdata* s_gram_tuser* s_gram_tvalid s_gram_tlast}]
set_input_delay {*}$core -max 590 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 590 [get_ports {s_tone_tready s_gram_tready}]
set_output_delay {*}$core -min 0 [get_ports {s_tone_tready s_gram_tready}]

# LLR streams to and from the decoder cluster
set decoder_inputs [get_ports {s_llr_tdata* s_llr_tuser* s_llr_tvalid s_llr_tlast m_llr_tready}]
set decoder_outputs [get_ports {s_llr_tready m_llr_tdata* m_llr_tuser* m_llr_tvalid m_llr_tlast}]
set_input_delay {*}$core -max 650 $decoder_inputs
set_input_delay {*}$core -min 0 $decoder_inputs
set_output_delay {*}$core -max 650 $decoder_outputs
set_output_delay {*}$core -min 0 $decoder_outputs

# AHB-Lite, with the fabric reset timed as an hclk input
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports, bits 170 and 171 on the hclk chains
set core_scan_in {}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set bit 0} {$bit < 172} {incr bit} {
  set domain [expr {$bit < 170 ? "core" : "fabric"}]
  lappend ${domain}_scan_in "scan_in\[$bit\]"
  lappend ${domain}_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
# A chain's last flop sits inside a partition that keeps 891 ps for its own side of the port, so its outputs
# get 200 ps outside here; the tester reads them only in shift mode, at 100 MHz
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 500 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 500 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# Core reset: asserted asynchronously and released through its synchronizer, so only its spread across
# the synchronizers is bounded, at one core period, and the hold check is dropped.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The fabric reset reaches the core only through a two-stage reset synchronizer. It is one bit, so only its
# latency matters: bound it to the 1000 ps that the fabric takes outside plus one core period inside.
set_max_delay 2176 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# Every crossing between clk and hclk goes through Gray-coded pointers, two-flop synchronizers or the
# clears of reset synchronizers.
# Bound each bit to one core period so that a pointer's bits arrive within one sampling edge, and drop hold.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
