# Setup of the top's own endpoints

source [file join [file dirname [info script]] common.tcl]
load_design
estimate_parasitics -placement

# Leave out paths that start or end in a partition, whose timing model has no clock tree before routing
set partitions {}
foreach inst [get_cells -filter "ref_name == teq_partition" *] {
  lappend partitions [get_full_name $inst]
}

# Walk the worst path to every endpoint
set worst 1e9
set worst_path ""
set total 0.0
set failing 0
set counted 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set inside 0
  foreach name $partitions {
    if {[string match "$name/*" $start] || [string match "$name/*" $end]} {
      set inside 1
    }
  }
  if {$inside} {
    continue
  }
  incr counted
  set slack [get_property $path_end slack]
  if {$slack < $worst} {
    set worst $slack
    set worst_path "$start -> $end"
  }
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
    puts "own_paths: failing $end [format %.1f $slack]"
  }
}
puts "own_paths: $counted endpoints outside the partitions, WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, $failing failing"
puts "own_paths: worst $worst_path"
