# clocks, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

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

# shift mode: test_mode high holds every clock gate open
set_case_analysis 1 [get_ports test_mode]
# and scan_en high has every scan flip-flop take its SI input
set_case_analysis 1 [get_ports scan_en]

# result words tied low in the hub at one table per pass; no arc in the hub's view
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

# register port, its reset and scan chain 12, which axi_clk clocks
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
lappend axi_inputs [get_ports {scan_in[12]}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
lappend axi_outputs [get_ports {scan_out[12]}]
set_input_delay {*}$axi_outside_max -max 3000 $axi_inputs
set_input_delay {*}$axi_outside_min -min 0 $axi_inputs
set_output_delay {*}$axi_outside_max -max 3000 $axi_outputs
set_output_delay {*}$axi_outside_min -min 0 $axi_outputs

# every other port
set inputs [get_ports -filter "direction == input" {in_* res* rst_n scan_en test_mode}]
set outputs [get_ports -filter "direction == output" {in_* res*}]
for {set chain 0} {$chain < 12} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside_max -max 3000 $inputs
set_input_delay {*}$outside_min -min 0 $inputs
set_output_delay {*}$outside_max -max 3000 $outputs
set_output_delay {*}$outside_min -min 0 $outputs
