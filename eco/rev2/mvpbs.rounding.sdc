# Revision 2's rounding writes each of a lane's two result values as {rounded, 48'd0}, so bits 0 to 47 and
# 64 to 111 of every lane's res_data are constant 0 (eco/rev2/rounding.patch). The revised lane's timing view
# has no arc for a tied output, and the hub's pins behind them would be unconstrained endpoints, so the top
# holds those lane pins here, as constraints/mvpbs.func.sdc holds the hub's tied result words. Read after the
# base's SDC of each mode.
set rounded_low {}
foreach lane {0 1 2 3} {
  foreach first {0 64} {
    for {set bit $first} {$bit < $first + 48} {incr bit} {
      lappend rounded_low "u_lane${lane}/res_data\[$bit\]"
    }
  }
}
set_case_analysis 0 [get_pins $rounded_low]
