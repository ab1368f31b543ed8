# global route of every net, for the repair's estimates
proc route_for_repair {command operation} {
  if {![design_is_routed]} return

  set top $::max_routing_layer
  set adjustment 0.25
  if {[info exists ::routing_adjustment]} {
    set adjustment $::routing_adjustment
  }
  set_routing_layers -signal M2-$top -clock M4-$top
  set_global_routing_layer_adjustment M2-$top $adjustment
  if {[info exists ::layer_adjustments]} {
    foreach {layer value} $::layer_adjustments {
      set_global_routing_layer_adjustment $layer $value
    }
  }
  if {[info exists ::capacity_layer_above]} {
    set_routing_layers -signal M2-$::capacity_layer_above -clock M4-$::capacity_layer_above
    set_global_routing_layer_adjustment $::capacity_layer_above 1.0
  }

  utl::info FLW 240 "every net has wires: global route ahead of [lrange $command 0 1]"
  obstructions_to_blockages
  global_route -allow_congestion
  blockages_to_obstructions
}

# flow/eco.tcl repairs on Steiner estimates, but repair_timing takes detailed-route parasitics once every net
# has wires, and this OpenROAD then builds a changed net's tree from the global router. Without a global route
# in the session the first setup move stops with signal 11 in grt::GlobalRouter::getPinGridPositions (runs 141
# to 148, and run 150 on the base's own 5_2_route.odb). In the base's stages the buffers of repair_design have
# left nets without wires, so the switch did not come. These routes serve the estimates alone, and flow/eco.tcl
# routes the nets that the repair changes afterwards.
trace add execution repair_timing enter route_for_repair
source flow/eco.tcl
