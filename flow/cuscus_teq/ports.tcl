# cuscus_teq port and tie stage

source [file join [file dirname [info script]] .. lib common.tcl]
set clock_tree_built 1
load_design {slow fast}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock ${min_clock_layer}-${max_routing_layer}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_hold "clock tree"

# Give every tied pin a tie cell of its own. repair_design leaves constant nets alone, and one tie cell
# drove the set pins of 22 reset flops across the north end at 0.73 ns of slew.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> kind]} {
    dict set tie_ports "$master/[expr {$kind eq "HI" ? "H" : "L"}]" 1
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 0.5 $port
}
puts "flow: tie cells split for [llength [dict keys $tie_ports]] masters"
estimate_parasitics -placement

# Buffer the scan mode input, which buffer_ports passes over under case analysis, and repair its net with
# the case lifted: a long unbuffered wire reached the reset synchronizers' muxes at 0.6 ns of slew
set block [ord::get_db_block]
set scan_mode_port [$block findBTerm scan_mode]
set box [$scan_mode_port getBBox]
insert_buffer -buffer_cell $scan_port_buffer -net [get_nets scan_mode] \
  -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_mode]
puts "flow: scan_mode buffered at its port and repaired"

# Buffer the scan outputs that the restitch after the tree moved onto a flop's output. The flop's other loads
# stay on its own net, and the port moves onto the buffer's. The net from each port buffer to its port is
# then kept from the later repairs, which took four port buffers out of the routed top. The buffers
# themselves stay free, since repair_design buffers the flop's wire up to them.
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set buffered {}
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  if {[string match {BUF*} [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
    continue
  }
  set index [regsub -all {[^0-9]} [$port getName] ""]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_port_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_net_$index]
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  lappend buffered [$port getName]
}
puts "flow: [llength $buffered] scan outputs buffered at their ports: $buffered"
estimate_parasitics -placement

# Pad hold on the scan inputs with an extra margin. Their budgets count from the registers' mean clock
# arrival, which moves once the tree is routed: two paths that global routing left 9 ps over their margin
# missed hold by up to 7.8 ps after extraction. The inputs' minimum delays are put back afterwards.
set reference {}
foreach key [array names ::clock_arrival::chosen] {
  dict set reference [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
}
proc scan_input_min_delay {delay} {
  foreach entry $::scan_input_clocks {
    lassign $entry clock first last
    set ports {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend ports "scan_in\[$bit\]"
    }
    set_input_delay -clock $clock -reference_pin [dict get $::reference $clock] -min $delay [get_ports $ports]
  }
}
scan_input_min_delay [expr {-$scan_input_hold_margin}]
report_hold "scan inputs with their extra margin"
set other_buffers [get_lib_cells [lmap name $hold_excluded_buffers {string cat */ $name}]]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
unset_dont_use $other_buffers
apply_cell_list
scan_input_min_delay 0

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_setup "port and tie repair"
report_hold "port and tie repair"
report_vt_mix "port and tie repair"
report_design_area

save_stage
