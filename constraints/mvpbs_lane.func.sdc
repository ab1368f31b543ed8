# clock
create_clock -name clk -period 1000 [get_ports clk]

source constraints/common.sdc

# the segment macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# functional mode: test_mode low lets every clock gate follow its enable
set_case_analysis 0 [get_ports test_mode]
# and scan_en low has every scan flip-flop take its D input
set_case_analysis 0 [get_ports scan_en]

set outside [at_mean_arrival clk]

# write, read, factor and broadcast from the hub and the sequencer
set commands [get_ports {wr_* rd_en rd_bank rd_addr* fac_* bc_*}]
set_input_delay {*}$outside -max 650 $commands
set_input_delay {*}$outside -min 0 $commands

# read and result data to the hub
set data [get_ports {rd_data* res_data*}]
set_output_delay {*}$outside -max 700 $data
set_output_delay {*}$outside -min 0 $data

# reset register and lane number at the top
set_input_delay {*}$outside -max 500 [get_ports {rst_n lane_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n lane_id*}]

# scan, with the budgets of the hub's ports beside them
set_input_delay {*}$outside -max 650 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
