source flow/common.tcl
source flow/pins.tcl
source flow/report.tcl
source flow/transition.tcl

# slow and fast corners in one session
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [cell_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  foreach name $macros {
    read_liberty -corner $corner [lindex [macro_files $name] 1]
  }
  foreach name $partitions {
    read_liberty -corner $corner build/$name/views/${name}_$corner.lib
  }
  read_obstruction_copy_liberty $corner
}
read_db $results/4_cts.odb

# where a level clears it, the tree's non-default rule comes off its nets
if {[info exists clock_rule] && !$clock_rule} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setNonDefaultRule NULL
    }
  }
}

set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}]
hold_partition_constants
set_max_transition -clock_path 60 [all_clocks]

source $platform/setRC.tcl
set_dont_use $place_dont_use

# layers and capacity
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {![info exists routing_adjustment]} {
  set routing_adjustment 0.25
}
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The router takes the top routing layer over a macro as blocked, since nothing above it leads out, so over
# the partitions the top's M7 had no capacity. Where a level names a layer above, the global route gets it
# with no capacity, and the detailed router still stops at the top routing layer.
if {[info exists capacity_layer_above]} {
  set_routing_layers -signal M2-$capacity_layer_above -clock M4-$capacity_layer_above
  set_global_routing_layer_adjustment $capacity_layer_above 1.0
}

if {![info exists congestion_iterations]} {
  set congestion_iterations 50
}
# before pin access: a partition's master can't be swapped once the detailed router's pin access has run
obstructions_to_blockages
pin_access
utl::teeStringBegin
# where a level names a share of critical nets, their layers are assigned by resistance
set critical_options {}
if {[info exists critical_nets]} {
  set critical_options [list -resistance_aware -critical_nets_percentage $critical_nets]
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $results/5_1_grt.congestion.rpt \
  -allow_congestion -verbose {*}$critical_options
set log [utl::teeStringEnd]

# usage and overflow by layer, as the router reports them
set text [open $results/5_1_grt.layers.rpt w]
set table 0
set overflow 0
foreach line [split $log \n] {
  if {[string match "*Final congestion report*" $line]} {
    set table 1
  }
  if {$table} {
    puts $text $line
    if {[regexp {^Total\s} $line]} {
      set overflow [lindex $line end]
      break
    }
  }
}
close $text
estimate_parasitics -global_routing

proc corner_slack {} {
  set lines {}
  foreach corner {SS FF} {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes $corner] {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scenes $corner] {get_property $path slack}]]
    lappend lines [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
  }
  return $lines
}
set before_repair [corner_slack]

if {![info exists groute_repair]} {
  set groute_repair 1
}
if {$groute_repair} {
  # Setup reads worse on global-route parasitics than on the placement estimate, on the inputs above all,
  # so timing is repaired again and the moved cells are rerouted.
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -verbose
  # Each hold buffer reroutes its nets before the next timing update. In the top's crowded channels that
  # took 40 s a buffer (run 126), so where a level says so, the nets that hold repair changes are timed on
  # Steiner estimates, the rest keep their global routes, and all are rerouted once at the end.
  if {[info exists groute_hold_estimate] && $groute_hold_estimate} {
    est::set_parasitics_src placement
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement {*}$legalizer_options
  check_placement -verbose
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $results/5_1_grt.incremental.rpt
  set log [utl::teeStringEnd]
  foreach line [split $log \n] {
    if {[regexp {^Total\s} $line] && [lindex $line end] > $overflow} {
      set overflow [lindex $line end]
    }
  }
}
blockages_to_obstructions
estimate_parasitics -global_routing
check_antennas -report_file $results/5_1_grt.antenna.rpt

if {![info exists overflow_accepted]} {
  set overflow_accepted 0
}
if {$overflow > $overflow_accepted} {
  write_db $results/5_1_grt-failed.odb
  report_stage $results/5_1_grt-failed
  utl::error FLW 70 "global route overflows on $overflow resources"
}

write_guides $results/5_1_grt.guide
write_db $results/5_1_grt.odb
report_stage $results/5_1_grt

# timing and the tree by corner, on global-route parasitics
set text [open $results/5_1_grt.corners.rpt w]
puts $text "before repair"
puts $text [join $before_repair \n]
puts $text "after repair"
puts $text [join [corner_slack] \n]
close $text
report_clock_latency -scenes SS >> $results/5_1_grt.corners.rpt
report_clock_latency -scenes FF >> $results/5_1_grt.corners.rpt
report_clock_skew -setup -scenes SS >> $results/5_1_grt.corners.rpt
report_clock_skew -hold -scenes FF >> $results/5_1_grt.corners.rpt
puts [exec cat $results/5_1_grt.corners.rpt]
