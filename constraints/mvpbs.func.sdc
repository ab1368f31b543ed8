# clocks
create_clock -name clk -period 1000 [get_ports clk]
# axi_clk is divided from clk outside the unit, with its rising edges on clk's. Declared as a generated clock
# on its own port, it has no path from clk once clocks are propagated, so it is a clock of its own here.
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

source constraints/common.sdc

# Skew between clk and axi_clk at the ports is reserved on the paths between the two clocks (integration
# notes, Clocks): 50 ps in either direction, on top of each clock's own uncertainty.
set_clock_uncertainty -setup 80 -from clk -to axi_clk
set_clock_uncertainty -setup 80 -from axi_clk -to clk
set_clock_uncertainty -hold 58 -from clk -to axi_clk
set_clock_uncertainty -hold 58 -from axi_clk -to clk

# the factor macro has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# functional mode: test_mode low lets every clock gate follow its enable
set_case_analysis 0 [get_ports test_mode]
# and scan_en low has every scan flip-flop take its D input
set_case_analysis 0 [get_ports scan_en]

# result words tied low in the hub at one table per pass (stream 0 word 3, words 2 and 3 of
# streams 1 to 3); the hub's timing view has no arc for a tied pin, so the top holds them here
set tied_words {}
foreach stream {0 1 2 3} {
  set first_tied [expr {$stream == 0 ? 192 : 128}]
  for {set bit $first_tied} {$bit < 256} {incr bit} {
    lappend tied_words "u_hub/res${stream}_data\[$bit\]"
  }
}
set_case_analysis 0 [get_pins $tied_words]

# maximum and minimum delays each from their own reference register (constraints/reference.tcl); with one
# corner loaded, as sign-off times, both are at_mean_arrival's
source constraints/reference.tcl
set outside_max [at_corner_mean clk max]
set outside_min [at_corner_mean clk min]
set axi_outside_max [at_corner_mean axi_clk max]
set axi_outside_min [at_corner_mean axi_clk min]

# ingress
set_input_delay {*}$outside_max -max 400 [get_ports {in_data* in_valid in_first in_last}]
set_input_delay {*}$outside_min -min 0 [get_ports {in_data* in_valid in_first in_last}]
set_output_delay {*}$outside_max -max 400 [get_ports in_ready]
set_output_delay {*}$outside_min -min 0 [get_ports in_ready]

# result streams and credits
set streams [get_ports -filter "direction == output" res*]
set_output_delay {*}$outside_max -max 450 $streams
set_output_delay {*}$outside_min -min 0 $streams
set_input_delay {*}$outside_max -max 450 [get_ports res*_credit]
set_input_delay {*}$outside_min -min 0 [get_ports res*_credit]

# register port
set_input_delay {*}$axi_outside_max -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside_min -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside_max -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside_min -min 0 [get_ports -filter "direction == output" s_axi_*]

# resets
set_input_delay {*}$outside_max -max 500 [get_ports rst_n]
set_input_delay {*}$outside_min -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside_max -max 500 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside_min -min 0 [get_ports axi_rst_n]

# scan: chains 0 to 11 are clocked by clk and chain 12 by axi_clk (flow/mvpbs.tcl), whose ports count from
# axi_clk's arrival
set clk_scan_in [get_ports {scan_en test_mode}]
set clk_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside_max -max 500 $clk_scan_in
set_input_delay {*}$outside_min -min 0 $clk_scan_in
set_output_delay {*}$outside_max -max 500 $clk_scan_out
set_output_delay {*}$outside_min -min 0 $clk_scan_out
set_input_delay {*}$axi_outside_max -max 500 [get_ports {scan_in[12]}]
set_input_delay {*}$axi_outside_min -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$axi_outside_max -max 500 [get_ports {scan_out[12]}]
set_output_delay {*}$axi_outside_min -min 0 [get_ports {scan_out[12]}]
# Scan data is not captured in functional mode: with scan_en held low every scan flip-flop takes its D input,
# as the equivalence of this netlist with the RTL (no scan path, scan_en held low) shows. The chains run from
# the left edge to the far lanes, 400 um, and are timed for setup in shift mode. Hold stays timed here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
