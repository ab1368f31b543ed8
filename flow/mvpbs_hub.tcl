# floorplan
set die {0 0 400.032 21.6}
set core {1.08 1.08 398.952 20.52}
set macros {}
set partitions {}
set macro_halo 2.16
set tap_distance 25
set pdn_script flow/pdn_partition.tcl
set utilization_target 0.50
set keepouts {}
set lane_floorplan build/mvpbs_lane/2_floorplan.odb

# placement
set place_density 0.60
set port_buffers_at_ports 1
# Timing-driven placement keeps the buffers of its first repair, made at an overflow of 0.63 while the
# cells are still far from their places. Their trees took broadcast bits from the gather registers out to
# the strip's right end and back to ports at its left (run 161). Keeping none of them left placement 275 ps
# short and the routed hub worse (run 163), so only the second repair, at an overflow of 0.19, is kept.
set keep_resize_below_overflow 0.3
set max_routing_layer M6
# The strip's long horizontal nets fill M2, M4 and M6 to about 70%. With the usual 25% of each layer held
# back, its global route overflowed on 17,302 resources at a height of 19.4 um; with 10% it came to 560 in
# five iterations, and did not clear in fifty.
set routing_adjustment 0.10
# Repair during the hub's incremental route stopped on GRT-0229 (an edge usage of 65535) after the router had
# dropped the tree's double-spacing rule on clknet_0_clk to relieve congestion, so the tree routes without it.
set clock_rule 0

# ECO
# One round: the second stopped in repair_design on EST-0104 (inconsistent parasitics state), since the
# first round's reroute and fillers leave edits that the estimator has not taken in (run 068).
set eco_rounds 1

source flow/arrangement.tcl

proc place_macros {} {}

# lane pins as placed on the lane: {name x} in um from the lane's origin, and the lane's size
proc lane_pins {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::lane_floorplan
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins [$bterm getName] [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
  }
  set size [list [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  odb::dbDatabase_destroy $db
  return [list $pins $size]
}

# Pins face the partitions and ports they meet at the top, so that top-level nets drop straight: each lane's
# buses and its copy of the broadcast's low half under that lane's pins (lane 0's through lane 1, over which it
# sits), each bit of the high half once under the lane whose read data it carries (lane 2 or 3), from where the
# top's channel takes it, the write command under lane 2, ingress words 0 and 1 where they come down beside the
# notch, words 2 and 3 under the write data pins of their lanes, result stream k under lane k (streams 0 and 1
# under lane 1), control and scan on the left end.
proc place_io {} {
  lassign [lane_pins] pins lane_size
  set die [[ord::get_db_block] getDieArea]
  set hub_size [list [microns [$die dx]] [microns [$die dy]]]
  set top [arrangement $lane_size $hub_size]
  set hub_x [lindex [dict get $top u_hub] 0]
  set res_w [expr {[llength [ports lane_res_data*]] / 4}]

  set wanted {}
  foreach lane {1 2 3 0} {
    set offset [expr {[lindex [dict get $top u_lane$lane] 0] - $hub_x}]
    foreach {name x} $pins {
      set at [expr {$offset + $x}]
      if {[regexp {^rd_data\[(\d+)\]$} $name -> bit]} {
        lappend wanted "lane_rd_data\[[expr {128 * $lane + $bit}]\]" $at
      } elseif {[regexp {^wr_data\[(\d+)\]$} $name -> bit]} {
        lappend wanted "lane_wr_data\[[expr {64 * $lane + $bit}]\]" $at
      } elseif {[regexp {^res_data\[(\d+)\]$} $name -> bit]} {
        lappend wanted "lane_res_data\[[expr {$res_w * $lane + $bit}]\]" $at
      } elseif {[regexp {^bc_data\[(\d+)\]$} $name -> bit] && $bit < 256} {
        lappend wanted "lane_bc_low\[[expr {256 * $lane + $bit}]\]" $at
      } elseif {[regexp {^bc_data\[(\d+)\]$} $name -> bit] && $bit / 128 == $lane} {
        lappend wanted "bc_high\[[expr {$bit - 256}]\]" $at
      } elseif {[regexp {^bc_pass\[(\d+)\]$} $name -> bit]} {
        lappend wanted "lane_bc_pass\[[expr {2 * $lane + $bit}]\]" $at
      } elseif {[regexp {^bc_(valid|bank)$} $name -> field]} {
        lappend wanted "lane_bc_$field\[$lane\]" $at
      } elseif {$lane == 2 && [regexp {^(wr_en|wr_bank|wr_seg|wr_addr.*)$} $name]} {
        lappend wanted "lane_$name" $at
      }
    }
  }

  set notch_x [expr {[lindex [dict get $top notch] 0] - $hub_x}]
  set lane1_right [expr {[lindex [dict get $top u_lane1] 0] + [lindex $lane_size 0] - $hub_x}]
  set ingress [concat [bits in_data 0 127] [ports in_valid in_first in_last in_ready]]
  set step [expr {($notch_x - $lane1_right) / [llength $ingress]}]
  set index 0
  foreach name $ingress {
    lappend wanted $name [expr {$lane1_right + $step * ($index + 0.5)}]
    incr index
  }
  foreach lane {2 3} {
    set offset [expr {[lindex [dict get $top u_lane$lane] 0] - $hub_x}]
    foreach {name x} $pins {
      if {[regexp {^wr_data\[(\d+)\]$} $name -> bit]} {
        lappend wanted "in_data\[[expr {64 * $lane + $bit}]\]" [expr {$offset + $x}]
      }
    }
  }
  place_ports_near $wanted top M5

  set wanted {}
  foreach stream {0 1 2 3} lane {1 1 2 3} part {0 1 0 0} parts {2 2 1 1} {
    set names [ports res${stream}_data* res${stream}_valid res${stream}_last res${stream}_up res${stream}_credit]
    set width [expr {[lindex $lane_size 0] / $parts}]
    set x [expr {[lindex [dict get $top u_lane$lane] 0] - $hub_x + $part * $width}]
    set step [expr {$width / [llength $names]}]
    set index 0
    foreach name $names {
      lappend wanted $name [expr {$x + $step * ($index + 0.5)}]
      incr index
    }
  }
  place_ports_near $wanted bottom M5

  set control [ports clk rst_n enable credit_live credit_pulse* slot_* fac_* bank_release* acc_* frame_error \
                 ingress_waiting scan_in* scan_out* scan_en test_mode]
  set core [[ord::get_db_block] getCoreArea]
  place_port_row $control left M4 [microns [$core yMin]] [microns [$core yMax]]

  set placed 0
  foreach name [ports *] {
    if {[llength [[[ord::get_db_block] findBTerm $name] getBPins]]} {
      incr placed
    }
  }
  if {$placed != [llength [ports *]]} {
    utl::error FLW 33 "$placed of [llength [ports *]] hub ports placed"
  }
}

proc stitch_scan {} {
  stitch_by_location 3
}

# clock tree
set clock_taps 8
set clock_root_stages 1
set leaf_sinks 12
set leaf_span 16
set leaf_slew 45
set tap_leaves 8
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set free_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set branch_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer or inverter of the tree at x y (dbu), its input on net if given, its output on a new clock net
proc clock_cell {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [clock_net clknet_[string range $name 7 end]]
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# items as {x y object}, halved across their longer side until a group has at most count items and
# spans at most span um
proc location_groups {items count {span 1e9}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= [dbu $span]} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
            [location_groups [lrange $sorted $half end] $count $span]]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  return [list $x $y]
}

proc move_sinks {group net} {
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# mean arrival at SS of the registers under each cell, in ps
proc register_arrivals {cells} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach cell $cells {
    set sum 0.0
    set count 0
    set pending [list $cell]
    while {[llength $pending]} {
      set pending [lassign $pending inst]
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[[$sink getMaster] isSequential] && ![string match ICG* [[$sink getMaster] getName]]} {
          set vertex [lindex [[get_pins [$sink getName]/CLK] vertices] 0]
          set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]}]
          incr count
        } else {
          lappend pending $sink
        }
      }
    }
    lappend arrivals [expr {$sum / $count * 1e12}]
  }
  return $arrivals
}

# Cells step through the sizes of their kind towards the mean arrival of their registers, a step a round
# while they are more than 2 ps off. A cell whose output slew at SS is over the limit steps up and never
# comes back below that size.
proc balance_sizes {cells rounds} {
  set db [ord::get_db]
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [register_arrivals $cells]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set moved 0
    foreach cell $cells arrival $arrivals {
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set sizes $::gate_sizes
      } elseif {[string match clkbuf_branch_* [$cell getName]]} {
        set sizes $::branch_sizes
      } else {
        set sizes $::free_sizes
      }
      set index [lsearch $sizes $master]
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set slew [get_property [get_pins [$cell getName]/$output] slew_max]
      if {$slew > $::leaf_slew && $index < [llength $sizes] - 1} {
        incr index
        set smallest($cell) $index
      } elseif {$arrival > $target + 2 && $index < [llength $sizes] - 1} {
        incr index
      } elseif {$arrival < $target - 2 && $index > 0 && (![info exists smallest($cell)] || $index > $smallest($cell))} {
        incr index -1
      } else {
        continue
      }
      $cell swapMaster [$db findMaster [lindex $sizes $index]]
      incr moved
    }
    if {$moved == 0} break
  }
  set arrivals [register_arrivals $cells]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The strip is 400 um long and its clock enters at the left end. A buffer takes the clock to the middle,
# from where a balanced binary trunk ends in a tap every 50 um. Under a tap, branch buffers drive at most
# eight leaves each, and a leaf drives at most 12 registers within 16 um: a clone of their clock gate, or a
# buffer for the free-running registers. A single gate drove registers up to 300 um apart, and the builder
# could not balance its tree against the short branches (108 to 149 ps of skew, run 049). Leaves and branch
# buffers are then sized to even out their arrival.
proc build_clock_tree {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port [$block findBTerm clk]
  set root [$port getNet]
  set left [$core xMin]
  set pitch [expr {double([$core dx]) / $::clock_taps}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]

  # leaves: free-running registers under a buffer, gated registers under a clone of their gate
  set leaves {}
  set gates {}
  set free {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      $iterm disconnect
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend free [list $x $y $iterm]
    }
  }
  set index 0
  foreach group [location_groups $free $::leaf_sinks $::leaf_span] {
    lassign [centroid $group] x y
    move_sinks $group [clock_cell BUFx4_ASAP7_75t_L clkbuf_leaf_regs_$index "" $x $y]
    set inst [$block findInst clkbuf_leaf_regs_$index]
    lappend leaves [list $x $y [$inst findITerm A]]
    incr index
  }
  set free_count $index
  set gate_leaf [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set name [$gate getName]
    set clone $gate
    set index 0
    foreach group [location_groups $sinks $::leaf_sinks $::leaf_span] {
      if {$clone eq ""} {
        set clone [odb::dbInst_create $block $gate_leaf ${name}_$index]
        [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
        set output [clock_net [$gated getName]_$index]
        [$clone findITerm GCLK] connect $output
        move_sinks $group $output
      }
      $clone swapMaster $gate_leaf
      lassign [centroid $group] x y
      $clone setLocation [expr {int($x)}] [expr {int($y)}]
      $clone setPlacementStatus PLACED
      lappend leaves [list $x $y [$clone findITerm CLK]]
      set clone ""
      incr index
    }
  }

  # The placer put each enable's last gate beside the single clock gate. It goes to the median of the
  # drivers of its inputs and of the clones that it now drives.
  foreach gate $gates {
    set driver ""
    foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [info exists moved($driver)]} continue
    set moved($driver) 1
    set xs {}
    set ys {}
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $driver || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $driver setLocation $middle_x $middle_y
  }

  # Each clone shares its gate's enable and test enable, whose nets now run along the strip: the test
  # enable read 4 ns of slew after the tree, and setup at SS fell 60 to 110 ps from global to detailed
  # route on enables driven by single cells (runs 161 and 165). They are buffered before the tree's timing.
  # Wires are split at 120 um: after the ECO stage of run 168 five broadcast nets still had a BUFx16f drive
  # 148 um along the strip to a port buffer, at 320.7 to 330.8 ps of slew at SS against 320 once extracted.
  # The ECO's repair_design, run again on that database, found 14 slew violations, inserted one buffer and
  # left all five.
  estimate_parasitics -placement
  repair_design -verbose -max_wire_length 120

  # The root is a pair of clock inverters: flow/cts.tcl regroups the registers that it reaches from the
  # port through buffers alone, which suits the stock tree only.
  set x [expr {max([[$port getBBox] xMax], $left)}]
  set y [[$port getBBox] yMin]
  set net [clock_cell CKINVDCx10_ASAP7_75t_L clkbuf_root_invert $root $x $y]
  set net [clock_cell CKINVDCx16_ASAP7_75t_L clkbuf_root_restore $net $x $y]

  # trunk
  set target [expr {[$core xMin] + [$core dx] / 2}]
  for {set stage 1} {$stage <= $::clock_root_stages} {incr stage} {
    set at [expr {$x + ($target - $x) * $stage / ($::clock_root_stages + 1)}]
    set net [clock_cell BUFx16f_ASAP7_75t_L clkbuf_root_$stage $net $at $middle]
  }
  set level [list [list $net 0 $::clock_taps]]
  set depth 0
  while {[llength $level]} {
    set next {}
    foreach node $level {
      lassign $node input first last
      set at [expr {$left + $pitch * ($first + $last) / 2}]
      set output [clock_cell BUFx16f_ASAP7_75t_L clkbuf_trunk_${depth}_$first $input $at $middle]
      if {$last - $first == 1} {
        set taps($first) $output
      } else {
        set half [expr {($first + $last) / 2}]
        lappend next [list $output $first $half] [list $output $half $last]
      }
    }
    set level $next
    incr depth
  }

  # branches: leaves by tap, at most eight to a branch buffer
  set by_tap {}
  foreach leaf $leaves {
    set tap [expr {min($::clock_taps - 1, max(0, int(([lindex $leaf 0] - $left) / $pitch)))}]
    dict lappend by_tap $tap $leaf
  }
  set branches {}
  dict for {tap members} $by_tap {
    set index 0
    foreach group [location_groups $members $::tap_leaves] {
      lassign [centroid $group] x y
      set net [clock_cell BUFx8_ASAP7_75t_L clkbuf_branch_${tap}_$index $taps($tap) $x $y]
      foreach leaf $group {
        [lindex $leaf 2] connect $net
      }
      lappend branches [$block findInst clkbuf_branch_${tap}_$index]
      incr index
    }
  }
  utl::info FLW 70 "clock tree: $::clock_taps taps, [llength $branches] branches, $free_count free-running leaves, [llength $gates] clock gates at [expr {[llength $leaves] - $free_count}] leaves"

  # sizes for an even arrival
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [balance_sizes $branches 4] low high
  utl::info FLW 71 [format "registers by branch at %.1f to %.1f ps at SS" $low $high]
  set cells [lmap leaf $leaves {[lindex $leaf 2] getInst}]
  lassign [balance_sizes $cells 6] low high
  utl::info FLW 72 [format "registers by leaf at %.1f to %.1f ps at SS" $low $high]
}
