set database $::env(DATABASE)
source flow/eco_load.tcl

read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
load_after_extraction

set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}

set corners [corner_figures]
set file [open $::env(FIGURES) w]
puts $file [list corners $corners open $open]
close $file
puts [figure_lines $corners]
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $::env(PATHS)
