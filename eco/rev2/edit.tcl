# netlist edits on a routed database, for the level scripts of revision 2

set eco_cells {}
set eco_removed {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 201 "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 202 "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 203 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 204 "net $name exists already"
  }
  return $net
}

# a new cell, connected pin by pin to nets
proc add_cell {master name connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 205 "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    utl::error FLW 206 "cell $name exists already"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 207 "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# A gate whose output drives a new net, named NAME_y unless given. A net and a cell never share a
# name, since the Verilog netlist holds both in one scope.
proc gate {master name inputs {output ""}} {
  if {$output eq ""} {
    set output ${name}_y
  }
  set net [new_net $output]
  set connections {}
  foreach pin {A B C D E} input $inputs {
    if {$input eq ""} break
    lappend connections $pin $input
  }
  add_cell $master $name [concat $connections Y $net]
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a net that reaches a port directly or through a buffer
proc drives_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

# A scan flip-flop leaves its chain: whatever its QN drove besides the given functional loads now
# hangs on its SI net, so that the chain closes over the gap.
# Where the flip-flop ends its chain, the scan output takes the net ahead of the hold buffers that served its
# SI pin alone, and those buffers go with it. Otherwise the output's path in functional mode carries their
# delay: hold4061 (135.8 ps) put scan_out[1] 34.4 ps over at SS in run 140. The port's own output delay
# sets its hold.
proc remove_flop {name} {
  set flop [find_inst $name]
  set input [pin_net $flop SI]
  set output [pin_net $flop QN]
  set hold_buffers {}
  if {[drives_port $output]} {
    while 1 {
      set driver [net_driver $input]
      if {$driver eq "" || ![string match HB* [[$driver getMaster] getName]] ||
          [llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} break
      lappend hold_buffers $driver
      set input [pin_net $driver A]
    }
  }

  foreach iterm [$output getITerms] {
    if {$iterm eq [$flop findITerm QN]} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  remove_cell $flop
  odb::dbNet_destroy $output

  foreach buffer $hold_buffers {
    set net [pin_net $buffer Y]
    utl::info FLW 210 "[$buffer getName] leaves with $name, which ends its scan chain"
    remove_cell $buffer
    odb::dbNet_destroy $net
  }
}

proc remove_cell {inst} {
  lappend ::eco_removed [$inst getName]
  odb::dbInst_destroy $inst
}

# the clock net above a leaf, through buffers and inverters, up to a clock gate or a port
proc clock_root {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [pin_net $driver A]
  }
  utl::error FLW 208 "no clock root above [$net getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The leaf of the given clock root whose nearest register is closest to the point, and that register.
# A new flip-flop joins that leaf and enters the scan chain just ahead of that register, so that the
# shift path between them sees no skew between trees.
proc nearest_leaf {root point {exclude {}}} {
  lassign $point x y
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" &&
          $inst ni $exclude} {
        lappend sinks $inst
      }
    }
    if {![llength $sinks] || [clock_root $net] ne $root} continue
    foreach inst $sinks {
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $inst]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 209 "no leaf of $root"
  }
  return [lrange $best 1 2]
}

# a new flip-flop on its leaf and in the chain ahead of the given register
proc join_leaf_and_chain {flop leaf next} {
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [pin_net $next SE]
  set before [pin_net $next SI]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $before
  [$next findITerm SI] connect [pin_net $flop QN]
}

# New cells start at the mean of the pins that their nets reach and settle there over a few rounds,
# since some of them reach only other new cells. Nets of more than 16 pins (clock, scan enable) do not pull.
proc place_new_cells {cells} {
  set new {}
  foreach inst $cells {
    dict set new $inst 1
  }
  set positions {}
  set core [[ord::get_db_block] getCoreArea]
  foreach inst $cells {
    dict set positions $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set sx 0
      set sy 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} continue
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst} continue
          if {[dict exists $new $owner]} {
            lassign [dict get $positions $owner] px py
          } else {
            lassign [center $owner] px py
          }
          incr sx $px
          incr sy $py
          incr count
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count} {
        dict set positions $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
  foreach inst $cells {
    lassign [dict get $positions $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
