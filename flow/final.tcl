source flow/common.tcl
source flow/pins.tcl
source flow/report.tcl

set views $results/views
file mkdir $views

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
# the last routed stage's database: the fix stage's where the level has one, else the ECO stage's
read_db $::env(DATABASE)
global_connect
write_db $results/6_final.odb

# hand-off netlist and DEF for the stream, ahead of the extraction, which drops the router's patches from the
# database in memory (the top's DEF written after it left 12,641 wires, vias and pins out of the GDS, run 193)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$level.v
write_def $results/6_final.def

set ::clock_tree_built 1
# Where a level says so, the constraints are read after the extraction, so that their reference registers
# are picked on extracted clock arrivals as in sign-off (flow/eco_load.tcl).
set after_parasitics [expr {[info exists constraints_after_parasitics] && $constraints_after_parasitics}]
if {$after_parasitics} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$level.spef
  read_spef $views/$level.spef
}
read_constraints $sdc
hold_partition_constants

# the constraints as the flow read them
write_sdc -no_timestamp $views/$level.sdc

# extraction with the platform's rules, one SPEF for both corners
if {!$after_parasitics} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$level.spef
  read_spef $views/$level.spef
}

report_stage $results/6_final
set text [open $results/6_final.corners.rpt w]
foreach corner {SS FF} {
  set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes $corner] {get_property $path slack}]]
  set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scenes $corner] {get_property $path slack}]]
  puts $text [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}
close $text
report_clock_skew -setup -scenes SS >> $results/6_final.corners.rpt
report_clock_skew -hold -scenes FF >> $results/6_final.corners.rpt
puts [exec cat $results/6_final.corners.rpt]
