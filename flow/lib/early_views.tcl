# Timing view of the partition after its clock tree, at one corner, for the top's placement

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib latency.tcl]
set clock_tree_built 1

# Leave the clock port's driving cell out, as for the final views
set writing_views 1
set level_views [file join $level_flow views.tcl]
if {[file exists $level_views]} {
  source $level_views
}
set corner $::env(VIEW_CORNER)
load_design [list $corner]
estimate_parasitics -placement
write_timing_model -library_name [file rootname [file tail $::env(STAGE_OUT)]] -scene $corner $::env(STAGE_OUT)
puts "flow: wrote $::env(STAGE_OUT) at $corner"
if {[info exists view_input_max_transition]} {
  limit_input_transition $::env(STAGE_OUT) $view_input_max_transition
}

# Write the registers' mean clock arrival behind the clock pin beside the view, in ps
write_clock_latency [file rootname $::env(STAGE_OUT)].latency $corner

# Give the inputs the OCV that the view leaves out, once the latency has been measured with it
add_input_derate_margins $::env(STAGE_OUT)
