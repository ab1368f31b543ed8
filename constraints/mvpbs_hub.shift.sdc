# clock
create_clock -name clk -period 10000 [get_ports clk]

source constraints/common.sdc

# shift mode: test_mode high holds every clock gate open
set_case_analysis 1 [get_ports test_mode]
# and scan_en high has every scan flip-flop take its SI input
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival clk]

# every port, the minimum input delays as in functional mode
set registered [get_ports {lane_rd_data* lane_res_data* slot_* fac_* bank_release* credit_live enable rst_n}]
set unregistered [get_ports {in_data* in_valid in_first in_last res*_credit scan_in* scan_en test_mode}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $registered
set_input_delay {*}$outside -min 20 $registered
set_input_delay {*}$outside -max 3000 $unregistered
set_input_delay {*}$outside -min 0 $unregistered
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
