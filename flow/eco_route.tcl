source flow/common.tcl
source flow/transition.tcl

read_db $::env(DATABASE)
set step $::env(STEP)

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

if {$step eq "global"} {
  if {![info exists routing_adjustment]} {
    set routing_adjustment 0.25
  }
  set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
  if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  if {[info exists capacity_layer_above]} {
    set_routing_layers -signal M2-$capacity_layer_above -clock M4-$capacity_layer_above
    set_global_routing_layer_adjustment $capacity_layer_above 1.0
  }
  if {![info exists congestion_iterations]} {
    set congestion_iterations 50
  }
  obstructions_to_blockages
  pin_access
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $results/5_3_eco.congestion.rpt \
    -verbose
  blockages_to_obstructions
} else {
  # decap and fill ahead of the router, as in the detailed-route stage
  filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $results/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
  check_placement -verbose
}
write_db $::env(OUTPUT)
