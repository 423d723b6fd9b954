# Abstract stage

source [file join [file dirname [info script]] common.tcl]
load_design
estimate_parasitics -placement

# Write the views that the top places and times, at the slow corner alone
set lef $::env(STAGE_OUT)
write_abstract_lef -bloat_occupied_layers $lef
write_timing_model -library_name ${design}_slow [file rootname $lef].lib
puts "flow: wrote $lef and [file rootname $lef].lib"
