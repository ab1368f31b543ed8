source flow/common.tcl
source flow/pins.tcl
source flow/scan.tcl

load_stage $results/2_floorplan.odb
set_dont_use $place_dont_use

# synthesis buffers go, ports get their own
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

stitch_scan
global_connect

check_macros
check_supplies
check_constrained

write_db $results/3_1_place_gp.odb
