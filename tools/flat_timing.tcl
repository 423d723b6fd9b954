# Flat timing across the hierarchy

set started [clock seconds]

# Stop with status 2 when the run can't be made. A slack miss is only reported, as a MISS line.
proc cannot_run {message} {
  puts "flat_timing: CANNOT RUN, $message"
  exit 2
}

proc elapsed {} {
  return [format "%d s" [expr {[clock seconds] - $::started}]]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# Run a command with its messages caught. Stop on any error, and on any warning that the pattern does not allow.
proc quiet_or_stop {what command {allowed {^$}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    cannot_run "$what: $result"
  }
  set tolerated 0
  set faults {}
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} {
      continue
    }
    if {[regexp {^Warning} $line] && [regexp $allowed $line]} {
      incr tolerated
    } else {
      lappend faults $line
    }
  }
  if {$tolerated} {
    puts "flat_timing: $what, $tolerated expected warnings left out"
  }
  if {[llength $faults]} {
    foreach line [lrange $faults 0 9] {
      puts "flat_timing: $line"
    }
    cannot_run "$what gave [llength $faults] errors or warnings"
  }
  return $result
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set reports [setting FLAT_REPORTS build/flat_timing/${corner}_$mode]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 10]
set path_count [setting FLAT_PATH_COUNT 20]
if {$corner ni {SS FF}} {
  cannot_run "corner $corner is neither SS nor FF"
}
set sdc [setting FLAT_CONSTRAINTS constraints]/cuscus_teq.$mode.sdc
if {![file exists $sdc]} {
  cannot_run "$sdc is missing"
}
file mkdir $reports
puts "flat_timing: cuscus_teq at $corner in mode $mode, reports in $reports"

# Pick each level's netlist and parasitics: the sign-off run's if it has one, else the flow's final stage.
# The flow writes one OpenRCX extraction, read at both corners.
proc level_inputs {level key} {
  set signoff build/signoff/$level
  if {[file exists $signoff/layout/final.v]} {
    set netlist $signoff/layout/final.v
    set spef $signoff/parasitics/$::corner.spef
    set note ""
  } else {
    set netlist build/$level/10_eco.v
    set spef build/$level/10_eco.spef
    set note ", the one extraction for both corners"
  }
  set netlist [setting FLAT_${key}_NETLIST $netlist]
  set spef [setting FLAT_${key}_SPEF $spef]
  if {[info exists ::env(FLAT_${key}_SPEF)]} {
    set note ""
  }
  if {![file exists $netlist]} {
    cannot_run "$level netlist $netlist is missing"
  }
  if {$spef ne "none" && ![file exists $spef]} {
    cannot_run "$level parasitics $spef are missing"
  }
  puts "flat_timing: $level from $netlist, parasitics $spef$note"
  return [list $netlist $spef]
}
lassign [level_inputs teq_partition PARTITION] partition_netlist partition_spef
lassign [level_inputs cuscus_teq TOP] top_netlist top_spef

# Read the cell libraries of the corner
set libs [lsort [glob -nocomplain build/cells/lib/asap7sc7p5t_*_${corner}_*.lib]]
if {[llength $libs] != 15} {
  cannot_run "[llength $libs] cell libraries at $corner in build/cells/lib, expected 15 (make cells)"
}
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
  lappend libs $nldm/$macro.lib
}
foreach lib $libs {
  if {![file exists $lib]} {
    cannot_run "$lib is missing"
  }
  quiet_or_stop "read_liberty [file tail $lib]" {read_liberty $lib} {^Warning}
}
puts "flat_timing: read [llength $libs] libraries at $corner, the SRAMs' typical-only views among them, [elapsed]"

# Link the top with every partition copy as a module instance. Taps, fillers and decaps have no timing view
# and stay as black boxes, while any other missing cell or port stops the run.
quiet_or_stop "read_verilog $partition_netlist" {read_verilog $partition_netlist}
quiet_or_stop "read_verilog $top_netlist" {read_verilog $top_netlist}
if {![quiet_or_stop "link_design" {link_design cuscus_teq} {module (TAPCELL|FILLER|DECAP)\S* not found}]} {
  cannot_run "cuscus_teq did not link"
}
set copies [lsort [names [get_cells -quiet -filter "ref_name == teq_partition" *]]]
if {![llength $copies]} {
  cannot_run "no teq_partition instance in the linked top"
}
puts "flat_timing: linked cuscus_teq with [llength $copies] partition copies: [join $copies {, }], [elapsed]"

# Level that owns an instance or a pin, by its name
proc owner {name} {
  foreach copy $::copies {
    if {[string match "$copy/*" $name]} {
      return $copy
    }
  }
  return top
}

# Read the parasitics: the top's, then the partition's under each copy
proc read_parasitics {} {
  if {$::top_spef ne "none"} {
    quiet_or_stop "read_spef $::top_spef" {read_spef $::top_spef}
  }
  if {$::partition_spef ne "none"} {
    foreach copy $::copies {
      quiet_or_stop "read_spef -path $copy" {read_spef -path $copy $::partition_spef}
    }
  }
}
set bare {}
if {$top_spef eq "none"} {
  lappend bare top
}
if {$partition_spef eq "none"} {
  lappend bare {*}$copies
}
set annotated [expr {$top_spef ne "none" || $partition_spef ne "none"}]
if {[llength $bare]} {
  puts "flat_timing: NO PARASITICS in [join $bare {, }], whose wires are not timed: no figure here stands for the layout"
}
read_parasitics
if {$annotated} {
  puts "flat_timing: parasitics read, [elapsed]"
}

# Number of loads that a pin drives, from its wire arcs; -1 for a name that is not found
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Check that every driver is annotated. Leave out drivers with no load, which time nothing,
# drivers of a level read without parasitics, and partially annotated ones whose missing loads all lie in such a level.
if {$annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set handle [open $reports/annotation.rpt w]
  puts -nonewline $handle $annotation
  close $handle
  set section ""
  set drivers(whole) {}
  set drivers(partial) {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> counts(whole)]} {
      set section whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> counts(partial)]} {
      set section partial
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      lappend missing($driver) $load
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend drivers($section) $driver
      set missing($driver) {}
    } elseif {[string trim $line] ne ""} {
      cannot_run "annotation report line not parsed: $line"
    }
  }
  foreach section {whole partial} {
    if {![info exists counts($section)] || $counts($section) != [llength $drivers($section)]} {
      cannot_run "annotation report not parsed ($reports/annotation.rpt)"
    }
  }
  set faults {}
  set left_out 0
  set unloaded 0
  foreach driver [concat $drivers(whole) $drivers(partial)] {
    if {[load_count $driver] == 0} {
      incr unloaded
      continue
    }
    set counted [expr {[owner $driver] ni $bare}]
    if {$counted && [llength $missing($driver)]} {
      set counted 0
      foreach load $missing($driver) {
        if {[owner $load] ni $bare} {
          set counted 1
        }
      }
    }
    if {$counted} {
      lappend faults $driver
    } else {
      incr left_out
    }
  }
  puts "flat_timing: $counts(whole) drivers unannotated and $counts(partial) partially, $unloaded of them with no load,\
    $left_out in or into a level without parasitics, [llength $faults] counted against at most $max_unannotated"
  if {[llength $faults] > $max_unannotated} {
    cannot_run "[llength $faults] drivers not fully annotated, over $max_unannotated, first\
      [lrange $faults 0 4] ($reports/annotation.rpt)"
  }
} else {
  puts "flat_timing: annotation not checked, no level has parasitics"
}

# Read the mode's constraints with the tree taken as built, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
quiet_or_stop "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
puts "flat_timing: read $sdc, [elapsed]"
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "flat_timing: port budgets of [lindex [split $key ,] 0] from [get_full_name $pin]"
}

# Give the partition's SRAMs the twice-wide derates of their typical-only views, as the partition's own constraints
# do. The top's constraints name only the transform banks, since the partition is a Liberty view there.
set partition_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
quiet_or_stop "partition SRAM derates" {
  set_timing_derate -early 0.90 -cell_delay $partition_srams
  set_timing_derate -late 1.10 -cell_delay $partition_srams
}

# Read the parasitics again, since a load set after them is timed wrongly until they are read anew
read_parasitics
if {$annotated} {
  puts "flat_timing: parasitics read again after the constraints, [elapsed]"
}

# Check the constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set handle [open $reports/check_setup.rpt w]
puts -nonewline $handle $setup_check
close $handle
foreach line [regexp -all -inline -line {^Warning: .*$} $setup_check] {
  puts "flat_timing: check_setup, [string range $line 9 end]"
}
puts "flat_timing: check_setup in $reports/check_setup.rpt, [elapsed]"

# Sort registers and SRAMs into the top's and each copy's. Paths end at clock gates too.
foreach owner [concat top $copies] {
  set starts($owner) {}
  set gates($owner) {}
}
foreach register [all_registers] {
  lappend starts([owner [get_full_name $register]]) $register
}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  lappend gates([owner [get_full_name $gate]]) $gate
}
foreach owner [concat top $copies] {
  set ends($owner) [concat $starts($owner) $gates($owner)]
  puts "flat_timing: [llength $starts($owner)] registers and SRAMs and [llength $gates($owner)] clock gates in $owner"
}

# Worst slack, total negative slack and failing endpoints of one group of paths, and its worst path reported
proc slack_figures {scope delay query} {
  set ends [find_timing_paths {*}$query -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
  if {![llength $ends]} {
    set ends [find_timing_paths {*}$query -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    return [list none 0.0 0]
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  sta::redirect_file_append_begin $::reports/$check.rpt
  sta::report_line "\nWorst $check path of $scope"
  sta::report_path_end $worst
  sta::redirect_file_end
  return [list [get_property $worst slack] $total $failing]
}

# Flat figures first, over every endpoint
file delete $reports/setup.rpt $reports/hold.rpt
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set wns [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  set figures(flat,$check) [list $wns $tns $failing]
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst ne ""} {
    puts [format "flat_timing: worst %s path %.1f ps, %s to %s" $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count $path_count -format end > $reports/${check}_ends.rpt
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/$check.rpt
}
puts "flat_timing: flat figures done, [elapsed]"

# Then each side of the boundary and each level on its own
set scopes [list [list top $starts(top) $ends(top)]]
foreach copy $copies {
  lappend scopes [list "top->$copy" $starts(top) $ends($copy)]
  lappend scopes [list "$copy->top" $starts($copy) $ends(top)]
  lappend scopes [list $copy $starts($copy) $ends($copy)]
}
foreach scope $scopes {
  lassign $scope name from to
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set figures($name,$check) [slack_figures $name $delay [list -from $from -to $to]]
  }
  puts "flat_timing: $name done, [elapsed]"
}

# Summary, in ps
set handle [open $reports/summary.tsv w]
puts $handle [join {corner mode scope setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing} \t]
puts [format "flat_timing: %-22s %10s %14s %7s %10s %14s %7s" scope "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set misses {}
foreach name [concat flat [lmap scope $scopes {lindex $scope 0}]] {
  set line [list $corner $mode $name]
  set shown {}
  foreach check {setup hold} {
    lassign $figures($name,$check) wns tns failing
    if {$wns eq "none"} {
      lappend line none 0 0
      lappend shown [format "%10s %14s %7s" "no paths" - -]
      continue
    }
    lappend line [format %.1f $wns] [format %.1f $tns] $failing
    lappend shown [format "%10.1f %14.1f %7d" $wns $tns $failing]
    if {$wns < 0} {
      lappend misses [format "flat_timing: MISS %s %s %s %s, WNS %.1f ps, TNS %.1f ps, %d endpoints" \
        $corner $mode $check $name $wns $tns $failing]
    }
  }
  puts $handle [join $line \t]
  puts [format "flat_timing: %-22s %s" $name [join $shown " "]]
}
close $handle
foreach miss $misses {
  puts $miss
}
puts "flat_timing: [llength $misses] misses at $corner in mode $mode, summary in $reports/summary.tsv"
