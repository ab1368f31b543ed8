# Reference registers for port budgets, one for the maximum delays and one for the minimum delays.
#
# at_mean_arrival (/opt/signoff/sdc.tcl) takes the register nearest the mean arrival at every corner that the
# session has. Sign-off times each corner in a session of its own, so its setup at SS counts from the register
# nearest the SS mean and its hold at FF from the one nearest the FF mean. The flow times SS and FF in one
# session, where at_mean_arrival takes a register near both means, which can lie 12 ps from the one that
# sign-off takes at either corner: the top's s_axi_araddr[7] held +8.8 ps at SS in the flow's final report and
# -3.0 ps at sign-off (runs 181 and 186).
#
# In a session with one corner, both procs below return what at_mean_arrival returns, so sign-off reads the same
# constraints as before. With several corners, the maximum delays count from the register nearest the mean at
# the slowest corner (the largest mean), and the minimum delays from whichever of the registers nearest the
# slowest and the fastest corner's mean arrives first at the fastest corner, so that the flow's hold at FF is
# no easier than sign-off's.

proc reference_candidates {clock corner pins means} {
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock $corner]} continue
    set off [expr {abs([dict get $rising $clock $corner] - [dict get $means $corner])}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin [dict get $rising $clock]]
  }
  if {![llength $ranked]} {
    error "reference_candidates: $clock reaches every register inverted"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
}

# bound: max or min
proc at_corner_mean {clock bound} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] <= 1} {
    return [at_mean_arrival $clock]
  }
  set slow ""
  set fast ""
  dict for {corner mean} $means {
    if {$slow eq "" || $mean > [dict get $means $slow]} { set slow $corner }
    if {$fast eq "" || $mean < [dict get $means $fast]} { set fast $corner }
  }
  set at_slow [reference_candidates $name $slow $pins $means]
  set chosen $at_slow
  if {$bound eq "min"} {
    set at_fast [reference_candidates $name $fast $pins $means]
    if {[dict get [lindex $at_fast 3] $fast] < [dict get [lindex $at_slow 3] $fast]} {
      set chosen $at_fast
    }
  } elseif {$bound ne "max"} {
    error "at_corner_mean: bound is max or min, not $bound"
  }
  return [list -clock $name -reference_pin [lindex $chosen 2]]
}
