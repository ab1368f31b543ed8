# flat timing of the top with every partition's final netlist and parasitics, from the sign-off runs
set corner $::env(CORNER)
set mode $::env(MODE)
set runs $::env(SIGNOFF_RUNS)
set report $::env(REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_lane0 mvpbs_lane u_lane1 mvpbs_lane u_lane2 mvpbs_lane u_lane3 mvpbs_lane u_hub mvpbs_hub}

proc need {file} {
  if {![file exists $file]} {
    puts "check flat_timing_${::mode}_${::corner}: FAIL $file is missing"
    exit 1
  }
  return $file
}

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

foreach level {mvpbs_lane mvpbs_hub mvpbs} {
  read_verilog [need $runs/$level/layout/final.v]
}
link_design mvpbs

read_spef [need $runs/mvpbs/parasitics/$corner.spef]
foreach {instance level} $partitions {
  read_spef -path $instance [need $runs/$level/parasitics/$corner.spef]
}

set ::clock_tree_built 1
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc constraints/mvpbs.$mode.sdc
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set text [open $report w]
puts $text [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui $hold]]
close $text
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance >> $report

# slack of the paths between clk and axi_clk, which sets the skew that the two clock ports can take
set crossing {}
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to]]
    if {![llength $paths]} {
      puts "check flat_timing_${mode}_${corner}: FAIL no $label path from $from to $to"
      exit 1
    }
    lappend crossing [format "%s %s to %s %.1f ps" $label $from $to [get_property [lindex $paths 0] slack]]
  }
}
set text [open $report a]
puts $text "crossing: [join $crossing {, }]"
close $text
puts "figure flat_timing_${mode}_${corner} crossing: [join $crossing {, }]"

set worst [expr {min($setup, $hold)}]
set figure [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
if {$worst < 0} {
  puts "check flat_timing_${mode}_${corner}: FAIL $figure"
  exit 1
}
puts "check flat_timing_${mode}_${corner}: PASS $figure"
