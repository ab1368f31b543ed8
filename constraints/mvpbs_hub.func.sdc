# clock
create_clock -name clk -period 1000 [get_ports clk]

source constraints/common.sdc

# functional mode: test_mode low lets every clock gate follow its enable
set_case_analysis 0 [get_ports test_mode]
# and scan_en low has every scan flip-flop take its D input
set_case_analysis 0 [get_ports scan_en]

set outside [at_mean_arrival clk]

# ingress
set_input_delay {*}$outside -max 500 [get_ports {in_data* in_valid in_first in_last}]
set_input_delay {*}$outside -min 0 [get_ports {in_data* in_valid in_first in_last}]
set_output_delay {*}$outside -max 500 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# result streams
set streams [get_ports -filter "direction == output" res*]
set_output_delay {*}$outside -max 500 $streams
set_output_delay {*}$outside -min 0 $streams
set_input_delay {*}$outside -max 500 [get_ports res*_credit]
set_input_delay {*}$outside -min 0 [get_ports res*_credit]

# read and result data from the lanes
# The minimum is the lanes' clock to output at FF, less the top's clock skew and OCV between the two trees.
set_input_delay {*}$outside -max 400 [get_ports {lane_rd_data* lane_res_data*}]
set_input_delay {*}$outside -min 20 [get_ports {lane_rd_data* lane_res_data*}]

# writes and broadcast to the lanes
set_output_delay {*}$outside -max 450 [get_ports {lane_wr_* lane_bc_*}]
set_output_delay {*}$outside -min 0 [get_ports {lane_wr_* lane_bc_*}]
# the broadcast's high half runs up to 300 um in the top's channel, so the hub keeps 100 ps less
set_output_delay {*}$outside -max 550 [get_ports bc_high*]
set_output_delay {*}$outside -min 0 [get_ports bc_high*]

# sequencer, factor store and core registers at the top, with the lanes' minimum
set control [get_ports {slot_* fac_* bank_release* credit_live enable rst_n}]
set_input_delay {*}$outside -max 550 $control
set_input_delay {*}$outside -min 20 $control
set status [get_ports {acc_* frame_error ingress_waiting credit_pulse*}]
set_output_delay {*}$outside -max 550 $status
set_output_delay {*}$outside -min 0 $status

# scan, with the budgets of the top's registers beside them
set_input_delay {*}$outside -max 550 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
