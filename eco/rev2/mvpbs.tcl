# overrun flag in the core registers, read as STATUS bit 1

# inverted values of the registers that the flag reads (every scan flip-flop gives QN only)
proc inverted {register} {
  return [pin_net [find_inst $register] QN]
}

set address [lmap bit {0 1 2 3 4 5 6 7 8 9} {inverted "u_core_regs.cmd_addr\\\[$bit\\\]_reg"}]
set taken [inverted u_core_regs.taken_reg]
set ack [inverted u_core_regs.ack_reg]
set write [inverted u_core_regs.cmd_write_reg]
set strobe [inverted {u_core_regs.cmd_strb\[0\]_reg}]
set data [inverted {u_core_regs.cmd_data\[1\]_reg}]
set core_reset [inverted u_rst_local.rst_n_out_reg]
set port_reset [inverted u_rst_axi.rst_n_out_reg]
set waiting [pin_net [find_inst u_hub] ingress_waiting]
set prefix eco_rev2_overrun

# a completed access to STATUS (address 0x002), which is never the factor window, so that complete is
# taken && !ack there
set status_low [gate AND5x1_ASAP7_75t_L ${prefix}_status_low [list {*}[lrange $address 0 0] {*}[lrange $address 2 5]]]
set status_high [gate AND4x1_ASAP7_75t_L ${prefix}_status_high [lrange $address 6 9]]
set taken_one [gate NOR2x1_ASAP7_75t_L ${prefix}_taken_one [list $taken [lindex $address 1]]]
set status [gate AND4x1_ASAP7_75t_L ${prefix}_status [list $taken_one $ack $status_low $status_high]]

# clear on a write of bit 1 with byte strobe 0
set write_one [gate NOR3x1_ASAP7_75t_L ${prefix}_write_one [list $write $strobe $data]]
set clear [gate AND2x2_ASAP7_75t_L ${prefix}_clear [list $status $write_one]]

# set wins over clear, and either reset clears
set flag_inverted [new_net ${prefix}_n]
set flop [add_cell SDFHx1_ASAP7_75t_L u_core_regs.overrun_reg [list QN $flag_inverted]]
set hold [gate NOR2x1_ASAP7_75t_L ${prefix}_hold [list $flag_inverted $clear]]
set next [gate OR2x2_ASAP7_75t_L ${prefix}_next [list $waiting $hold]]
set out_of_reset [gate NOR2x1_ASAP7_75t_L ${prefix}_out_of_reset [list $core_reset $port_reset]]
set flag_next [gate AND2x2_ASAP7_75t_L ${prefix}_flag_next [list $next $out_of_reset]]
[$flop findITerm D] connect $flag_next

# The base's read data is 0 in bit 1 for STATUS, so the flag is ORed into the capture of ack_data[1]:
# D = base D | (completed STATUS access & flag).
set flag [gate INVx1_ASAP7_75t_L ${prefix}_inverter [list $flag_inverted] u_core_regs.overrun]
set capture [find_inst {u_core_regs.ack_data\[1\]_reg}]
set base_capture [pin_net $capture D]
set read [new_net ${prefix}_read_y]
add_cell AO21x1_ASAP7_75t_L ${prefix}_read [list A1 $status A2 $flag B $base_capture Y $read]
[$capture findITerm D] disconnect
[$capture findITerm D] connect $read

# on the nearest leaf of the core clock, ahead of its register there in the scan chain
place_new_cells $eco_cells
set root [clock_root [pin_net $capture CLK]]
lassign [nearest_leaf $root [center $flop] [list $flop]] leaf next_flop
join_leaf_and_chain $flop $leaf $next_flop
utl::info FLW 240 "[$flop getName] on [$leaf getName], ahead of [$next_flop getName] in its chain"
