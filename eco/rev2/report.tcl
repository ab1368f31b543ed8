source flow/common.tcl

# the registers that revision 2 feeds, as far as the database holds them
set endpoints [dict create \
  mvpbs_lane {res_data*_reg/D origin_*_reg/D} \
  mvpbs {u_core_regs.ack_data*_reg/D u_core_regs.overrun_reg/D}]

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
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc
hold_partition_constants
source $platform/setRC.tcl
read_spef -corner SS $results/views/$level.spef
read_spef -corner FF $results/views/$level.spef

set text [open $results/rev2_endpoints.rpt w]
puts $text "$results/6_final.odb"
foreach pattern [dict get $endpoints $level] {
  set pins [get_pins -quiet $pattern]
  foreach {corner side} {SS max FF min} {
    set worst ""
    foreach pin $pins {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $corner] 0]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin] [sta::time_sta_ui [$path data_arrival_time]]]
      }
    }
    if {$worst eq ""} {
      puts $text [format "%s %s %s: no timed endpoint of %d" $corner [dict get {max setup min hold} $side] $pattern \
        [llength $pins]]
      continue
    }
    puts $text [format "%s %s %s: %.1f ps at %s (arrival %.1f ps), %d endpoints" $corner \
      [dict get {max setup min hold} $side] $pattern {*}$worst [llength $pins]]
  }
}
foreach {corner side} {SS max FF min} {
  set whole [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
  puts $text [format "%s %s, whole level: %.1f ps" $corner [dict get {max setup min hold} $side] [get_property $whole slack]]
}
close $text
puts [exec cat $results/rev2_endpoints.rpt]
