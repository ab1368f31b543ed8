# clock
create_clock -name clk -period 10000 [get_ports clk]

source constraints/common.sdc

# the segment macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# shift mode: test_mode high holds every clock gate open
set_case_analysis 1 [get_ports test_mode]
# and scan_en high has every scan flip-flop take its SI input
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival clk]

# every port
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
