# Settings of revision 2's fix stage (flow/fix.tcl) on the top. The revision starts from the base's fixed
# database, whose setup pass has already swapped the pins it judged worth a swap. A second swap, judged on
# estimates, swapped u_core_regs' _4201_ back (net4307 from B to C) and the routed net4307 then left
# u_core_regs.frame_errors[3]_reg at -5.7 ps at SS, +12.1 ps on the estimates before the swap (run 255).
# The revision's pass therefore sizes only.
set setup_moves "sizeup"
