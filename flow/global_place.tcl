source flow/common.tcl
source flow/pins.tcl
source flow/scan.tcl

load_stage $results/2_floorplan.odb
set_dont_use $place_dont_use

# synthesis buffers go, ports get their own
remove_buffers
buffer_ports -inputs -outputs

set placement_options {}
if {[info exists keep_resize_below_overflow]} {
  lappend placement_options -keep_resize_below_overflow $keep_resize_below_overflow
}
global_placement -timing_driven -routability_driven -density $place_density {*}$placement_options

# The hub's global placement left 131 output port buffers more than 50 um from their ports, up to 340 um
# along the strip, and the wire back to the port then missed setup and slew (run 127). Where a level says
# so, each port buffer is put back at its port, and placement legalizes it there.
if {[info exists port_buffers_at_ports] && $port_buffers_at_ports} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 89 "$moved port buffers put back at their ports"
}
estimate_parasitics -placement

stitch_scan

# Chains are stitched after the ports are buffered, so a chain's last flip-flop drives its scan output
# directly. Such an output gets a port buffer on a net of its own: the flip-flop's other loads stay on its
# net, where a buffer inserted at the port would take their path to the die's edge and back.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {[$net isDoNotTouch]} continue
  set flop ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set flop $iterm
    }
  }
  if {$flop eq ""} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer output_$name]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 67 "[$bterm getName]: port buffer after the chain's last flip-flop"
}
global_connect

check_macros
check_supplies
check_constrained

write_db $results/3_1_place_gp.odb
