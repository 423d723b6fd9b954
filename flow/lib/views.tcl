# Timing view of the routed level at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib latency.tcl]
set clock_tree_built 1

# Leave the clock port's driving cell out of the SDC, since the view would add it to every arc
set writing_views 1
set level_views [file join $level_flow views.tcl]
if {[file exists $level_views]} {
  source $level_views
}
set corner $::env(VIEW_CORNER)
load_design [list $corner]
read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef

set lib $::env(STAGE_OUT)
set name [file rootname [file tail $lib]]
write_timing_model -library_name $name -scene $corner $lib
puts "flow: wrote $lib at $corner"
if {[info exists view_input_max_transition]} {
  limit_input_transition $lib $view_input_max_transition
}

# Write the registers' mean clock arrival behind the clock pin beside the view, in ps, for the top's tree
write_clock_latency [file rootname $lib].latency $corner

# Give the inputs the OCV that the view leaves out, once the latency has been measured with it
add_input_derate_margins $lib
