# path ends die with the next search, so take the worst slack before looking for the rest
proc group_slack {group} {
  set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {![llength $worst]} {
    return {}
  }
  set worst [get_property [lindex $worst 0] slack]
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -path_group $group -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list $worst $total]
}

# timing by path group, area and utilization, as text and as key-value metrics
proc report_stage {prefix} {
  group_path -name input -from [all_inputs -no_clocks]
  group_path -name output -to [all_outputs]

  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]

  set metrics [open $prefix.metrics w]
  set text [open $prefix.timing.rpt w]
  puts $text "setup at SS, by path group (ps)"
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] input output] {
    set slack [group_slack $group]
    if {![llength $slack]} continue
    puts $text [format "  %-12s WNS %8.1f  TNS %12.1f" $group {*}$slack]
    puts $metrics [format "wns_%s %.1f" $group [lindex $slack 0]]
    puts $metrics [format "tns_%s %.1f" $group [lindex $slack 1]]
  }
  set wns [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts $metrics [format "wns %.1f" [sta::time_sta_ui $wns]]
  puts $metrics [format "tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $metrics [format "hold %.1f" [sta::time_sta_ui $hold]]
  puts $metrics "cells $cells"
  puts $metrics [format "cell_area %.0f" $cell_area]
  if {$::utilization_target ne ""} {
    puts $metrics [format "utilization %.1f" $utilization]
  }
  close $metrics
  puts $text [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2" $cells $cell_area $tap_area $macro_area]
  if {$::utilization_target ne ""} {
    puts $text [format "core %.0f um2, utilization %.1f%%" $core_area $utilization]
  }
  close $text

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $prefix.paths.rpt
  report_checks -path_delay min -group_path_count 1 -digits 1 >> $prefix.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  report_design_area
  puts [exec cat $prefix.timing.rpt]
}
