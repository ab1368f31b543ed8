source flow/common.tcl
source flow/pins.tcl
source flow/report.tcl
source flow/transition.tcl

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
read_db $database

set ::clock_tree_built 1
proc load_constraints {} {
  read_constraints $::sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}]
  hold_partition_constants
  set_max_transition -clock_path 60 [all_clocks]
}
# The constraints pick their reference registers from the clock arrivals when they are read. Read before any
# parasitics, they pick them on arrivals without wires, unlike sign-off, which reads its extraction first.
# Where a level says so, they are read after the first extraction (load_after_extraction).
if {!([info exists constraints_after_parasitics] && $constraints_after_parasitics)} {
  load_constraints
}
proc load_after_extraction {} {
  if {[info exists ::constraints_after_parasitics] && $::constraints_after_parasitics &&
      ![info exists ::constraints_loaded]} {
    load_constraints
    set ::constraints_loaded 1
  }
}
source $platform/setRC.tcl

# extraction in a session of its own, since it drops the router's patches from the database in memory
proc extract {database file} {
  exec env DATABASE=$database SPEF=$file openroad -no_init -exit flow/extract.tcl > $file.log 2>@1
  read_spef -corner SS $file
  read_spef -corner FF $file
  load_after_extraction
}

# pins over their slew or capacitance limit, on signal nets only
proc electrical_violations {corner} {
  set file [file tempfile name]
  close $file
  report_check_types -max_slew -max_capacitance -violators -scenes $corner > $name
  set file [open $name]
  set lines [split [read $file] \n]
  close $file
  file delete $name
  set count 0
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [lindex $line 0]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    incr count
  }
  return $count
}

proc corner_figures {} {
  set figures {}
  foreach corner {SS FF} {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes $corner] {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scenes $corner] {get_property $path slack}]]
    set setup_ends [llength [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold_ends [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    dict set figures $corner [list $setup $setup_ends $hold $hold_ends [electrical_violations $corner]]
  }
  return $figures
}

proc figure_lines {figures} {
  set lines {}
  dict for {corner values} $figures {
    lappend lines [format "%s: setup WNS %.1f ps (%d endpoints), hold WNS %.1f ps (%d endpoints), %d slew/cap pins" \
      $corner {*}$values]
  }
  return [join $lines \n]
}

proc violating {figures} {
  dict for {corner values} $figures {
    lassign $values setup setup_ends hold hold_ends electrical
    if {$setup_ends || $hold_ends || $electrical} {
      return 1
    }
  }
  return 0
}
