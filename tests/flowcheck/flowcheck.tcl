source flow/common.tcl
source flow/pins.tcl

# targets of each level
set targets {
  mvpbs_lane {
    utilization 0.46
    routing_layer M6
    supply_layer M6
    chains {0 1}
    pin_sides {* bottom}
  }
  mvpbs_hub {
    utilization 0.50
    routing_layer M6
    supply_layer M6
    chains {0 1 2}
    pin_sides {
      lane_* top bc_* top in_* top
      res*_data* bottom res*_valid bottom res*_last bottom res*_up bottom res*_credit bottom
      * left
    }
  }
  mvpbs {
    utilization {}
    routing_layer M7
    supply_layer M9
    chains {11 12}
    pin_sides {
      in_valid notch_left in_first notch_left in_last notch_left in_ready notch_left
      in_data* notch_bottom
      res* bottom
      * left
    }
  }
}
set target [dict get $targets $level]
set utilization_band 0.08

proc fail {check message} {
  utl::warn FLW 70 "$check: $message"
  incr ::failures($check)
}

proc check_utilization {} {
  if {[dict get $::target utilization] eq ""} {
    return "no target"
  }
  set block [ord::get_db_block]
  set used 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
      set used [expr {$used + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
  set utilization [expr {$used / $free}]
  # sized for the target on the routed database; placement is within the band that the tree and the routing
  # repairs still add
  set target [dict get $::target utilization]
  if {abs($utilization - $target) > $::utilization_band} {
    fail utilization [format "%.1f%% is more than %.0f points from the target of %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $::utilization_band}] [expr {100 * $target}]]
  }
  return [format "%.1f%%" [expr {100 * $utilization}]]
}

# no cell within a macro's halo or in a keep-out, no pin or supply shape in a keep-out
proc check_keepouts {} {
  set block [ord::get_db_block]
  set halo [dbu $::macro_halo]
  set zones {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend zones [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach area $::keepouts {
    lassign $area x0 y0 x1 y1
    lappend zones [list "keep-out $area" [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {[incr count] <= 5} {
          fail keepouts "[$inst getName] lies in the $name"
        }
      }
    }
  }
  foreach area $::keepouts {
    lassign $area x0 y0 x1 y1
    set x0 [dbu $x0]; set y0 [dbu $y0]; set x1 [dbu $x1]; set y1 [dbu $y1]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail keepouts "pin [$bterm getName] lies in keep-out $area"
          }
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fail keepouts "[$net getName] has a shape in keep-out $area"
            break
          }
        }
      }
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getRoutingLevel] > 0 && [$layer getName] ni $layers} {
        fail keepouts "keep-out $area is not blocked on [$layer getName]"
      }
    }
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set placement_blocked 1
      }
    }
    if {!$placement_blocked} {
      fail keepouts "keep-out $area has no placement blockage"
    }
  }
  return $count
}

# the side of each pin: the first pattern that matches binds
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} {return bottom}
  if {[$box yMax] == [$die yMax]} {return top}
  if {[$box xMin] == [$die xMin]} {return left}
  if {[$box xMax] == [$die xMax]} {return right}
  if {[info exists ::notch]} {
    lassign $::notch x0 y0 x1 y1
    if {[$box xMax] == [dbu $x0] && [$box yMin] >= [dbu $y0]} {return notch_left}
    if {[$box yMax] == [dbu $y0] && [$box xMin] >= [dbu $x0]} {return notch_bottom}
  }
  return inside
}

proc check_pins {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      fail pins "$name is not placed"
      continue
    }
    set side [pin_side $bterm]
    set expected "no edge"
    foreach {pattern edge} [dict get $::target pin_sides] {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$side ne $expected} {
      if {[incr count] <= 5} {
        fail pins "$name is on the $side edge, not the $expected edge"
      }
    }
  }
  return [llength [$block getBTerms]]
}

# lane SRAMs: along the top edge, in pairs whose pin edges face each other across a channel
proc check_macro_orientation {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] > [dbu $::macro_halo]} {
      fail macros "[$inst getName] is not along the top edge"
    }
    regexp {g_segment\\?\[(\d)} [$inst getName] -> segment
    dict lappend pairs $segment [list [$box xMin] [$inst getOrient] [$inst getName]]
  }
  dict for {segment members} $pairs {
    set members [lsort -integer -index 0 $members]
    if {[llength $members] != 2} {
      fail macros "segment $segment has [llength $members] SRAMs"
      continue
    }
    # pins are on the left edge at R0, so the left SRAM is mirrored
    if {[lindex $members 0 1] ne "MY" || [lindex $members 1 1] ne "R0"} {
      fail macros "segment $segment SRAMs are [lindex $members 0 1] and [lindex $members 1 1], not MY and R0"
    }
  }
  return [expr {[dict size $pairs] + [check_partitions]}]
}

# top: partitions at R0, the factor SRAM's pins facing lane 0, channels between partitions 12 um at most
proc check_partitions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {mvpbs_lane mvpbs_hub}} {
      if {[$inst getOrient] ne "R0"} {
        fail macros "[$inst getName] is [$inst getOrient], not R0"
      }
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$master eq "fakeram7_128x64" && [$inst getOrient] ne "MY"} {
      fail macros "[$inst getName] is [$inst getOrient], its pins do not face lane 0"
    }
  }
  if {![dict size $boxes]} {
    return 0
  }
  set limit [dbu 12.0]
  foreach {left right} {u_lane1 u_lane2 u_lane2 u_lane3} {
    set gap [expr {[lindex [dict get $boxes $right] 0] - [lindex [dict get $boxes $left] 2]}]
    if {$gap > $limit} {
      fail macros "channel between $left and $right is [microns $gap] um"
    }
  }
  foreach {below above} {u_hub u_lane1 u_hub u_lane2 u_hub u_lane3 u_lane1 u_lane0} {
    set gap [expr {[lindex [dict get $boxes $above] 1] - [lindex [dict get $boxes $below] 3]}]
    if {$gap > $limit} {
      fail macros "channel between $below and $above is [microns $gap] um"
    }
  }
  return [dict size $boxes]
}

# From a chain net to the QN net of the next scan flop, or "exit" at the chain's port; repair may have put
# buffers or inverters on the way, so their outputs are searched as well, a few stages deep.
proc chain_step {net exit} {
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$exit in [lmap port [$net getBTerms] {$port getName}]} {
        return exit
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return [[[$iterm getInst] findITerm QN] getNet]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return NULL
}

# each chain from scan_in[k] through SI and QN to scan_out[k], every flop on exactly one
proc check_chains {} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![$inst isBlock]} {
      fail chains "[$inst getName] ($master) is no scan cell"
    }
  }
  set chained 0
  set lengths {}
  foreach index [dict get $::target chains] {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set exit [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL" || $exit eq "NULL"} {
      fail chains "no scan ports for chain $index"
      continue
    }
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL"} {
      set next [chain_step $net [$exit getName]]
      if {$next eq "exit"} break
      if {$next ne "NULL"} {
        incr length
      }
      set net $next
    }
    if {$net eq "NULL"} {
      fail chains "chain $index breaks after $length flip-flops"
    }
    lappend lengths $length
    incr chained $length
  }
  if {$chained != $flops} {
    fail chains "$chained of $flops scan flip-flops are on a chain"
  }
  return $lengths
}

# the flow's layer limit is the target, no signal pin lies above it and no supply shape above the grid's top
proc check_routing_layer {} {
  set limit [dict get $::target routing_layer]
  if {$::max_routing_layer ne $limit} {
    fail layers "the flow routes to $::max_routing_layer, the target is $limit"
  }
  set tech [ord::get_db_tech]
  set signal_level [[$tech findLayer $limit] getRoutingLevel]
  set supply_level [[$tech findLayer [dict get $::target supply_layer]] getRoutingLevel]
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set level [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $level} {
          fail layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          fail layers "[$net getName] has a supply shape on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  return $limit
}

proc run_checks {} {
  array unset ::failures
  set results {}
  foreach {check command} {
    utilization check_utilization
    keepouts check_keepouts
    pins check_pins
    macros check_macro_orientation
    chains check_chains
    layers check_routing_layer
  } {
    set ::failures($check) 0
    set figure [$command]
    lappend results $check $figure
  }
  return $results
}

if {![info exists flowcheck_cases]} {
  read_timing SS
  read_db $::env(DATABASE)
  if {[info procs outline] ne ""} {
    outline
  }
  set results [run_checks]
  set failed 0
  foreach {check figure} $results {
    set status [expr {$::failures($check) ? "FAIL" : "pass"}]
    puts [format "flowcheck %-12s %-5s %s" $check $status $figure]
    incr failed $::failures($check)
  }
  if {$failed} {
    utl::error FLW 71 "$failed floorplan and scan target failures"
  }
}
