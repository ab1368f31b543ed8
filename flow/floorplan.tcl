source flow/common.tcl
source flow/pins.tcl
source flow/scan.tcl

read_physical
read_timing SS
read_verilog $results/1_synth.v
link_design $level
read_constraints $sdc

# outline, rows and tracks
if {[info procs outline] ne ""} {
  lassign [outline] die core
}
initialize_floorplan -site $site -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# one tie cell for each load
set tie_low_pin [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
set tie_high_pin [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout $tie_low_pin
repair_tie_fanout $tie_high_pin

# macros, then taps around them; the halo is also a placement blockage, which global placement honours
place_macros
check_macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

swap_scan_cells

source $pdn_script
check_supplies

place_io

# sizing record: cells and taps over the core less the macros
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set area [expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$utilization_target ne ""} {
  set core_box [$block getCoreArea]
  set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
  utl::info FLW 50 [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%% (target %.0f%%), core for the target %.0f um2" \
    $cell_area $macro_area $core_area [expr {100 * $cell_area / ($core_area - $macro_area)}] \
    [expr {100 * $utilization_target}] [expr {$macro_area + $cell_area / $utilization_target}]]
} else {
  utl::info FLW 50 [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
}

write_db $results/2_floorplan.odb
