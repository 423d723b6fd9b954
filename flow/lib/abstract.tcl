# Abstract of the partition for the top, from its power grid on

source [file join [file dirname [info script]] common.tcl]
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(STAGE_IN)

# Obstruct every layer that the partition routes on over the whole die, so that the abstract is the same
# before and after routing and the top keeps all its wires below M7 off the partition
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
puts "flow: wrote $::env(STAGE_OUT)"
