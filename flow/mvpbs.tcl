# floorplan
set macros {fakeram7_128x64}
set partitions {mvpbs_lane mvpbs_hub}
set macro_halo 2.16
set tap_distance 25
set pdn_script flow/pdn_top.tcl
set utilization_target {}

# placement
set place_density 0.50
set max_routing_layer M7
# Global placement left the control inputs' buffers beside their hub pins, 114 um below their ports at the
# notch, so each port drove the whole M7 drop: in_valid and in_last missed setup at SS by 17.3 and 8.1 ps at
# global route (run 172). Port buffers go back to their ports after global placement.
set port_buffers_at_ports 1
# Repair buffers that land over a partition are legalized into the channels, up to half a lane away.
set legalizer_options {-max_displacement {1500 250}}

# global route: the channels carry the broadcast and the factor bus on their horizontal tracks, and M7
# carries lane 0's bus over lane 1
set routing_adjustment 0.10
set capacity_layer_above M8
# the ingress drops from the notch run 120 to 245 um, on M3 in the gaps unless their layers follow slack
set critical_nets 10
set groute_hold_estimate 1
# The router halves M7 over the partitions' M6 obstruction (a transition layer, flow/transition.tcl), which
# left 4 of 9 tracks a cell over lane 1 for lane 0's bus and overflowed there (runs 046 and 047). For the
# global route the partitions' M6 is blocked by routing obstructions instead.
set obstruction_as_blockage {M6}

# The ECO and final stages read the constraints after their first extraction, so that the reference
# registers of the port budgets (constraints/reference.tcl) are picked on extracted clock arrivals.
set constraints_after_parasitics 1
# ECO: one round of repair on the routed top (two would take the two slew pins left on a hub broadcast net, run 059)
set eco_rounds 1
# The first global route spent its extra iterations dropping the double-spacing rule from the tree's delay
# nets one round at a time, as the hub's did before GRT-0229, so the tree routes without it here too.
set clock_rule 0

source flow/arrangement.tcl

proc top_arrangement {} {
  set db [ord::get_db]
  set sizes {}
  foreach name {mvpbs_lane mvpbs_hub} {
    set master [$db findMaster $name]
    lappend sizes [list [microns [$master getWidth]] [microns [$master getHeight]]]
  }
  return [arrangement {*}$sizes]
}

# An L: the die is the bounding box, the core keeps 1.08 um off the die edges and the notch's inner edges, so
# rows, taps and the grid stop short of the notch.
proc outline {} {
  set top [top_arrangement]
  lassign [dict get $top die] x0 y0 x1 y1
  lassign [dict get $top notch] notch_x notch_y
  set margin 1.08
  set inner_x [expr {$margin + floor(($notch_x - 2 * $margin) / 0.054) * 0.054}]
  set inner_y [expr {$notch_y - $margin}]
  set die [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
  set core [list $margin $margin [expr {$x1 - $margin}] $margin [expr {$x1 - $margin}] $inner_y \
              $inner_x $inner_y $inner_x [expr {$y1 - $margin}] $margin [expr {$y1 - $margin}]]
  set ::keepouts [list [dict get $top notch]]
  set ::notch [dict get $top notch]
  return [list $die $core]
}

# partitions at R0 where the arrangement puts them, the factor SRAM mirrored so its pins face lane 0; the notch
# blocked for placement and on every routing layer
proc place_macros {} {
  set block [ord::get_db_block]
  set top [top_arrangement]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    if {[dict exists $top $name]} {
      lassign [dict get $top $name] x y
      $inst setOrient R0
    } elseif {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      lassign [dict get $top sram] x y
      $inst setOrient MY
    } else {
      utl::error FLW 34 "no place for $name"
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
  }

  lassign [dict get $top notch] x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1]

  # No cell stands beside a lane of the row. Over the lanes the top has only M7, which is vertical, so a
  # cell in the gaps between them could reach the rest of the top only by a detour through the channels
  # above and below. The global route overflowed on such nets, the clock tree's root among them.
  lassign [dict get $top lane_size] lane_width lane_height
  lassign [dict get $top u_lane1] lane1_x row_y
  set lane2_x [lindex [dict get $top u_lane2] 0]
  set lane3_x [lindex [dict get $top u_lane3] 0]
  set row_top [expr {$row_y + $lane_height}]
  foreach {left right} [list [expr {$lane1_x + $lane_width}] $lane2_x [expr {$lane2_x + $lane_width}] $lane3_x \
                          [expr {$lane3_x + $lane_width}] $x1] {
    cut_rows_in [dbu $left] [dbu $row_y] [dbu $right] [dbu $row_top]
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      odb::dbObstruction_create $block $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
  }
  edge_pin_strips
}

# The global router's cells are 0.57 um square from the die's origin on this kit (runs 178 and 181).
set gcell_size 0.57

# Beside a partition's left or right edge, where its pins lie on a horizontal layer, the global-route cell
# that the edge crosses is closed to every layer but the pins' own: its outer part by obstructions on the
# other layers up to M6, and the whole cell on M7, which runs over the partitions. The hub's left edge
# crosses a cell 0.09 um from its outer side. The global route took three of the hub's 162 M4 pins up to M7
# in that cell, and the detailed router could place their via stacks only in the hub's M5 and M6
# obstruction: nine shorts in runs 175 and 178 (the guides of run 178). A net whose route left the pin
# westwards on M4 first was clean. With the cell closed, each net leaves on its pin's layer into a cell
# wholly outside the partition before it changes layer.
proc edge_pin_strips {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cell [dbu $::gcell_size]
  set top_level [[$tech findLayer $::max_routing_layer] getRoutingLevel]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::partitions} continue
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 132 "[$inst getName]: edge strips need a partition at R0"
    }
    set box [$inst getBBox]
    set width [$master getWidth]
    # pins' layers and y span on each vertical edge
    set edges {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {[$layer getDirection] ne "HORIZONTAL"} continue
          if {[$shape xMin] == 0} {
            set side left
          } elseif {[$shape xMax] == $width} {
            set side right
          } else {
            continue
          }
          set y0 [expr {[$box yMin] + [$shape yMin]}]
          set y1 [expr {[$box yMin] + [$shape yMax]}]
          set key [list $side [$layer getName]]
          if {[dict exists $edges $key]} {
            lassign [dict get $edges $key] low high
            dict set edges $key [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
          } else {
            dict set edges $key [list $y0 $y1]
          }
        }
      }
    }
    dict for {key span} $edges {
      lassign $key side pin_layer
      lassign $span y0 y1
      set y0 [expr {$y0 - $cell}]
      set y1 [expr {$y1 + $cell}]
      if {$side eq "left"} {
        set edge [$box xMin]
        set low [expr {($edge / $cell) * $cell}]
        set strip [list $low $edge]
        set crossing [list $low [expr {$low + $cell}]]
      } else {
        set edge [$box xMax]
        set high [expr {(($edge + $cell - 1) / $cell) * $cell}]
        set strip [list $edge $high]
        set crossing [list [expr {$high - $cell}] $high]
      }
      foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level > $top_level || [$layer getName] eq $pin_layer} continue
        set span_x [expr {$level == $top_level ? $crossing : $strip}]
        if {[lindex $span_x 0] >= [lindex $span_x 1]} continue
        odb::dbObstruction_create $block $layer [lindex $span_x 0] $y0 [lindex $span_x 1] $y1
        incr count
      }
    }
  }
  utl::info FLW 133 "$count routing obstructions beside partition edges with pins on horizontal layers"
}

# A partition's M6 obstruction stops short of its outline (1.08 um inside the lane's left and right edges),
# and the detailed router twice left an M6 short in that margin at lane 0's left edge, a wire's end under a
# via up to M7 that it had placed 0.28 um inside the obstruction: net9040 after the ECO stage of run 181, and
# u_factor_store.fetched[17] after that of run 201, unmoved through 60 passes. No top net has any use for M6
# inside a partition beside an edge without pins, so routing obstructions close those margins, left and
# right, between each partition's M6 obstruction and its outline, and each via down to M6 lands outside.
proc margin_strips {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::partitions} continue
    set box [$inst getBBox]
    set obs ""
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] ne $m6} continue
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$obs eq ""} {
        set obs $shape_box
      } else {
        set obs [list [expr {min([lindex $obs 0], [lindex $shape_box 0])}] [expr {min([lindex $obs 1], [lindex $shape_box 1])}] \
                      [expr {max([lindex $obs 2], [lindex $shape_box 2])}] [expr {max([lindex $obs 3], [lindex $shape_box 3])}]]
      }
    }
    if {$obs eq ""} continue
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lassign [list [expr {$x0 + [lindex $obs 0]}] [expr {$y0 + [lindex $obs 1]}] [expr {$x0 + [lindex $obs 2]}] [expr {$y0 + [lindex $obs 3]}]] ox0 oy0 ox1 oy1
    # only the left and right margins, and only beside an edge without signal pins, since the pins on the
    # upper and lower edges take their vias inside the outline
    set pinned {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape xMin] == 0} { dict set pinned left 1 }
          if {[$shape xMax] == [$master getWidth]} { dict set pinned right 1 }
        }
      }
    }
    set strips {}
    if {![dict exists $pinned left]} { lappend strips [list $x0 $y0 $ox0 $y1] }
    if {![dict exists $pinned right]} { lappend strips [list $ox1 $y0 $x1 $y1] }
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1
      if {$sx1 <= $sx0 || $sy1 <= $sy0} continue
      odb::dbObstruction_create $block $m6 $sx0 $sy0 $sx1 $sy1
      incr count
    }
  }
  utl::info FLW 138 "$count M6 routing obstructions in the margins of the partitions' M6 obstructions"
}

# rows keep only their parts outside the box, so that taps and cells stay out of it
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set parts {}
    if {[$box xMin] < $x0} {
      lappend parts [$box xMin] [expr {($x0 - [$box xMin]) / $width}]
    }
    if {[$box xMax] > $x1} {
      set start [expr {[$box xMin] + (($x1 - [$box xMin] + $width - 1) / $width) * $width}]
      lappend parts $start [expr {([$box xMax] - $start) / $width}]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach {start count} $parts {
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$index $site $start $row_y $orient HORIZONTAL $count $width
      }
      incr index
    }
  }
}

# a pin just outside the notch, on one of its inner edges
proc place_notch_port {name layer edge position} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set length [dbu 0.2]
  lassign $::notch x0 y0
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  if {$edge eq "notch_left"} {
    set x [dbu $x0]
    odb::dbBox_create $bpin $tech_layer [expr {$x - $length}] [expr {$position - $half}] $x [expr {$position + $half}]
  } else {
    set y [dbu $y0]
    odb::dbBox_create $bpin $tech_layer [expr {$position - $half}] [expr {$y - $length}] [expr {$position + $half}] $y
  }
  $bpin setPlacementStatus FIRM
}

# the x of the hub pin on the same net as a port
proc hub_pin_x {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mvpbs_hub"} {
      set box [$iterm getBBox]
      return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  utl::error FLW 35 "$name does not reach the hub"
}

proc track_blocked {x strips} {
  foreach strip $strips {
    if {$x >= [lindex $strip 0] && $x <= [lindex $strip 1]} {
      return 1
    }
  }
  return 0
}

# ingress on the notch's horizontal edge straight above its hub pins, the controls at the notch's inner
# corner, each result stream straight below its hub pins, the rest on the left edge
proc place_io {} {
  # after the supply grid, which places its stacks without regard to these
  margin_strips
  set top [top_arrangement]
  lassign [dict get $top notch] x0 y0 x1 y1
  set tech [ord::get_db_tech]

  # the controls on the short stretch of the vertical edge below lane 0, above their hub pins
  set pitch [[$tech findLayer M6] getPitch]
  set first [expr {(([dbu $y0] + 4 * $pitch) / $pitch) * $pitch + [dbu 0.016]}]
  set index 0
  foreach name [ports in_valid in_first in_last in_ready] {
    place_notch_port $name M6 notch_left [expr {$first + $index * 4 * $pitch}]
    incr index
  }

  # Words 0 and 1 entered above lane 0 and ran 110 um down the 2 um gap beside it on M3, then 123 um to the
  # hub: 133 ps of wire delay and -44.3 ps at SS once routed (run 190). Their hub pins lie just left of the
  # notch's corner, so they now take the first tracks right of it, in the order of their hub pins, and drop
  # on M7 over lane 2 as words 2 and 3 do.
  #
  # A port on an M7 track that the grid's strips block further down must turn onto M6 in the 0.88 um between
  # the lanes and the notch. With words 0 and 1 on every track, 36 ports needed that turn and two found no
  # path (DRT-0255, run 196), so each port takes a track that runs free down to the hub, with a free track
  # on each side. Those ports also lay off the track grid, which the clamp at the corner did not round.
  set names [bits in_data 0 255]
  set order [lsort -real -index 1 [lmap name $names {list $name [hub_pin_x $name]}]]
  set m7 [$tech findLayer M7]
  set pitch [$m7 getPitch]
  set block [ord::get_db_block]
  set hub_top [[[$block findInst u_hub] getBBox] yMax]
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMax] <= [dbu $y0] && [$box yMin] >= $hub_top} {
      lappend strips [list [$box xMin] [$box xMax]]
    }
  }
  set used {}
  foreach entry $order {
    lassign $entry name hub_x
    set x [expr {([dbu $hub_x] / $pitch) * $pitch + [dbu 0.016]}]
    set x [expr {max($x, (([dbu $x0] + 4 * $pitch) / $pitch) * $pitch + [dbu 0.016])}]
    while {[dict exists $used [expr {$x - $pitch}]] || [dict exists $used $x] ||
           [dict exists $used [expr {$x + $pitch}]] || [track_blocked $x $strips]} {
      incr x $pitch
    }
    dict set used $x 1
    place_notch_port $name M7 notch_bottom $x
  }

  # The notch's horizontal edge meets the lane row 1.08 um above the lanes, where the top has no row. A port
  # buffer there was legalized 230 um away and ingress missed setup by 674.8 ps (run 066), so ingress stays
  # unbuffered on its M7 drops to the hub.
  set block [ord::get_db_block]
  foreach name $names {
    [[$block findBTerm $name] getNet] setDoNotTouch 1
  }

  set wanted {}
  foreach name [ports res*] {
    lappend wanted $name [hub_pin_x $name]
  }
  place_ports_near $wanted bottom M5

  # The result ports lie 2.16 um below their hub pins, and the top has no rows under the hub, so a port
  # buffer went to the gap left of the hub and its wires crowded there into 6 router violations (run 123).
  # The hub's own output buffers drive the ports.
  foreach name [ports res*] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$bterm getNet] setDoNotTouch 1
    }
  }

  set left [ports clk axi_clk rst_n axi_rst_n s_axi_* scan_in* scan_out* scan_en test_mode]
  lassign [dict get $top u_lane1] lane_x lane_y
  place_port_row $left left M6 $lane_y [expr {$y1 - 4.32}]
}

# chain 11 on clk, chain 12 on axi_clk; chains 0 to 10 pass through the partitions
proc stitch_scan {} {
  stitch_by_clock {clk 11 axi_clk 12}
}

# The factor store's registers sit in the channels, where the tree builder's leaf buffers stood at its
# branch points, up to 90 um from their sinks: the gated stage clocks reached 141.7 ps of slew at TT (run
# 060). Each buffer that drives registers goes to a free site of the row nearest the middle of its sinks, and
# is held there while the repair's legalization moves other cells aside. It keeps its size, since repair
# upsized such buffers in place onto their neighbours (DPL-0033 after the tree).
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# The builder's leaves of the gated stage clocks still spread a buffer's registers over 100 um of the arm
# (94.1 ps of slew at SS, run 066). Each further group of registers, 20 um across at most, gets a copy of
# its leaf buffer on the same input net, so that the tree keeps its depth.
proc split_spread_leaves {} {
  set block [ord::get_db_block]
  set span [dbu 20]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![$inst isBlock] && [[$inst getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {$x + $y}] $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue

    set groups {}
    set sinks [lsort -integer -index 0 $sinks]
    while {[llength $sinks]} {
      lassign [lindex $sinks 0] sum seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink sum x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      lappend groups $group
      set sinks $rest
    }
    if {[llength $groups] < 2} continue

    set input [[$driver findITerm A] getNet]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$copies]
      set branch [odb::dbNet_create $block clknet_split_$copies]
      $branch setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $branch
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink sum x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  global_connect
  utl::info FLW 75 "$copies copies of leaf clock buffers for registers more than 20 um apart"
}

# The top's own registers arrive later than the partitions' registers, since the ungated leaves gain a stage
# after the builder has balanced them, and port budgets count from the top's mean arrival: the hub's inputs
# from the notch missed setup by 67.3 ps at the tree. A chain of delay buffers ahead of each partition's
# clock pin brings its registers to the top's mean at SS. A partition's own arrival is taken as the middle of
# its view's shortest and longest clock tree path.
proc view_insertion {name} {
  set file [open build/$name/views/${name}_SS.lib]
  set text [read $file]
  close $file
  set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  if {[llength $paths] != 4} {
    utl::error FLW 74 "$name: no clock tree paths in its SS view"
  }
  return [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
}

# Each partition's clock pin is fed by a chain of its own from the clock port's buffer, not from the leaf of
# the builder's tree that happened to take it. The hub's pin, at its lower left corner, hung on a leaf buffer
# 148 um away, and its feed ran about 450 um from the tree's root up to lane 0's corner and back through three
# wire buffers (129 ps of slew, about 90 ps of wire delay at SS, run 201). Wire delay is the same at both
# corners while the top's own registers sit behind a chain of cells, so with the two aligned at SS the hub's
# registers came out 40 ps after the top's mean at FF, and the hub's control inputs needed 40 ps of hold
# delay at FF that their setup at SS could not give. Each chain follows the left margin and then the channel
# beside the partition's pin edge, a buffer every 5 to 22 um, so its delay is cell delay at both corners.
# On run 201's placement (scratch runs 205 to 207) the hub's pin arrived at 295 ps at FF against 314 ps, and
# at 493 against 477 ps at SS; the lanes' pins at 337 to 341 ps at FF against 350 to 371 ps.
set feed_stage_ps 23
proc partition_clock_feeds {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster BUFx12_ASAP7_75t_L]
  set width [$master getWidth]
  # the tap: the clock port's buffer, or the port's net if it has several loads
  set port_net [[$block findBTerm clk] getNet]
  set loads [lmap iterm [$port_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set tap_inst [[lindex $loads 0] getInst]
    set tap [[$tap_inst findITerm Y] getNet]
    set tap_pin [$tap_inst getName]/Y
    lassign [[$tap_inst findITerm Y] getAvgXY] found tap_x tap_y
  } else {
    set tap $port_net
    set tap_pin clk
    set box [[$block findBTerm clk] getBBox]
    set tap_x [$box xMin]
    set tap_y [$box yMin]
  }
  set tap_arrival [pin_arrival $tap_pin SS]
  set target [mean_latency clk]
  # the left margin: halfway between the die's edge and the leftmost partition
  set left ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} continue
    set x [[$inst getBBox] xMin]
    if {$left eq "" || $x < $left} { set left $x }
  }
  set margin_x [expr {$left / 2}]
  set chains 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $::partitions} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    # the feed point: the pin's own leaf buffer from the tree stage, or the pin itself
    set feed $pin
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 2 && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set feed [[$iterm getInst] findITerm A]
      }
    }
    set old [$feed getNet]
    set box [$inst getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    # the channel beside the pin's edge, 2 um outside the partition
    set gap [dbu 2]
    if {$pin_y - [$box yMin] < [dbu 1]} {
      set route [list $tap_x $tap_y $margin_x $tap_y $margin_x [expr {[$box yMin] - $gap}] $pin_x [expr {[$box yMin] - $gap}]]
    } elseif {$pin_x - [$box xMin] < [dbu 1]} {
      set route [list $tap_x $tap_y $margin_x $tap_y $margin_x $pin_y [expr {[$box xMin] - $gap}] $pin_y]
    } else {
      utl::error FLW 136 "[$inst getName]/clk lies on neither its bottom nor its left edge"
    }
    set length 0
    foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    # one stage short of the alignment; align_partitions adds the rest at the pin
    set count [expr {max(1, int(($target - [view_insertion $name] - $tap_arrival - 2 * $::feed_stage_ps) / $::feed_stage_ps))}]
    set previous $tap
    for {set index 0} {$index < $count} {incr index} {
      set distance [expr {($index + 0.5) * $length / $count}]
      set walked 0
      foreach {x0 y0} [lrange $route 0 end-2] {x1 y1} [lrange $route 2 end] {
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $leg >= $distance || $x1 == [lindex $route end-1]} {
          set fraction [expr {$leg ? double($distance - $walked) / $leg : 0}]
          set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
          set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
          break
        }
        set walked [expr {$walked + $leg}]
      }
      set label [string map {u_ ""} [$inst getName]]
      set buffer [odb::dbInst_create $block $master clkbuf_feed_${label}_$index]
      set output [odb::dbNet_create $block clknet_feed_${label}_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x - $width / 2}] $y
      $buffer setPlacementStatus PLACED
      set previous $output
    }
    $feed disconnect
    $feed connect $previous
    # The stage delay grows with the spacing, so the chain is then trimmed at its pin end to within half a
    # stage of the alignment (lane 3's feed of 19 came out 31.8 ps late, and the hub's 8.9 ps early, which
    # cost in_valid 13 ps at SS).
    set desired [expr {$target - [view_insertion $name]}]
    estimate_parasitics -placement
    set arrival [pin_arrival [$inst getName]/clk SS]
    while {$arrival > $desired + $::feed_stage_ps / 2.0 && $count > 1} {
      set last [lindex [lmap iterm [[$feed getNet] getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
      set gone [$last getInst]
      set up [[$gone findITerm A] getNet]
      set down [$feed getNet]
      $feed disconnect
      odb::dbInst_destroy $gone
      odb::dbNet_destroy $down
      $feed connect $up
      incr count -1
      estimate_parasitics -placement
      set arrival [pin_arrival [$inst getName]/clk SS]
    }
    # The hub's control inputs come from the top's ports with the top's worst setup (in_valid, -33.8 ps at
    # the tree of run 201), so its chain ends at or after the alignment, never before it.
    set floor [expr {[$inst getName] eq "u_hub" ? $desired : $desired - $::feed_stage_ps / 2.0}]
    while {$arrival < $floor} {
      set label [string map {u_ ""} [$inst getName]]
      set buffer [odb::dbInst_create $block $master clkbuf_feed_${label}_$count]
      set output [odb::dbNet_create $block clknet_feed_${label}_$count]
      $output setSigType CLOCK
      set up [$feed getNet]
      $feed disconnect
      [$buffer findITerm A] connect $up
      [$buffer findITerm Y] connect $output
      $feed connect $output
      $buffer setLocation [expr {[lindex $route end-1] - $width / 2}] [lindex $route end]
      $buffer setPlacementStatus PLACED
      incr count
      estimate_parasitics -placement
      set arrival [pin_arrival [$inst getName]/clk SS]
    }
    # buffers of the old feed that now drive nothing go
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [lindex [$old getITerms] 0]
      if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set gone [$driver getInst]
      set up [[$gone findITerm A] getNet]
      odb::dbInst_destroy $gone
      odb::dbNet_destroy $old
      set old $up
    }
    utl::info FLW 137 [format "%s/clk: a feed of %d buffers over %.0f um from %s, %.1f ps at SS against %.1f" [$inst getName] $count [microns $length] $tap_pin $arrival $desired]
    incr chains
  }
  global_connect
  estimate_parasitics -placement
}

proc align_partitions {} {
  set target [mean_latency clk]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $::partitions} continue
    set pin [$inst getName]/clk
    set before [pin_arrival $pin SS]
    set before_ff [pin_arrival $pin FF]
    set delay [expr {$target - $before - [view_insertion $name]}]
    set count 0
    while {[pin_arrival $pin SS] < $before + $delay - 10} {
      add_pin_delay $pin
      incr count
    }
    utl::info FLW 73 [format "%s: %d delay buffers for %.1f ps, arrival %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
      $pin $count $delay $before [pin_arrival $pin SS] $before_ff [pin_arrival $pin FF]]
  }
}

# Inputs that reach a hub pin far from their port get a buffer beside that pin, in the first rows above the
# hub, where the top has rows across the whole strip.
# - Ingress words 2 and 3 were held unbuffered through placement, since their ports lie on the notch's
#   horizontal edge, where the top has no row (a port buffer there was legalized 230 um away, run 066). With no
#   cell between port and hub pin, sign-off's electrical check failed port_buffers on all 128 (run 186).
# - in_valid, in_first and in_last have their port buffers at the notch, 119 um above their hub pins: one
#   BUFx12f drove the whole drop, and in_valid reached its hub pin at 128.4 ps of slew, where the hub's view
#   sets 112.6 ps of setup against 85 ps at a sharp edge (run 181, -36.8 ps at SS).
set receiver_distance 40
proc hub_receivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set hub [$block findInst u_hub]
  set y [expr {[[$hub getBBox] yMax] + [dbu 2.16]}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    set iterms [$net getITerms]
    set from [[$bterm getBBox] yMin]
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] getInst] eq $hub} {
      # an unbuffered drop
      set pin [lindex $iterms 0]
    } elseif {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      # a port buffer that drives one hub pin alone
      set buffer [[lindex $iterms 0] getInst]
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
      set pin ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $hub} { set pin $iterm }
      }
      if {$pin eq ""} continue
      set from [lindex [$buffer getLocation] 1]
      set master [$db findMaster BUFx4f_ASAP7_75t_L]
    } else {
      continue
    }
    lassign [$pin getAvgXY] found x pin_y
    # pins on the hub's upper edge only, and far from their port or port buffer
    if {$pin_y < [[$hub getBBox] yMax] - [dbu 1] || abs($from - $pin_y) < [dbu $::receiver_distance]} continue
    $net setDoNotTouch 0
    set label [string map {[ _ ] {}} $name]
    set receiver [odb::dbInst_create $block $master receiver_$label]
    set output [odb::dbNet_create $block receiver_${label}_net]
    $pin disconnect
    $pin connect $output
    [$receiver findITerm A] connect $net
    [$receiver findITerm Y] connect $output
    $receiver setLocation [expr {$x - [$master getWidth] / 2}] $y
    $receiver setPlacementStatus PLACED
    incr count
  }
  global_connect
  utl::info FLW 77 "$count inputs buffered beside their hub pins"
}

proc after_clock_tree {} {
  # Ingress was held unbuffered through placement. The hub's registers trail the top's at FF, so each bit is
  # released for the hold repair, with a buffer beside its hub pin.
  set block [ord::get_db_block]
  foreach name [bits in_data 0 255] {
    [[$block findBTerm $name] getNet] setDoNotTouch 0
  }
  hub_receivers

  split_spread_leaves
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      set box [$inst getBBox]
      lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < [dbu 15]} continue
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] - $width} continue
      lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
    set placed 0
    foreach entry [lsort -integer -index 0 $rows] {
      set row [lindex $entry 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      for {set step 0} {$step < 40 && !$placed} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
          set target [list $candidate [$box yMin] [expr {$candidate + $width}] [expr {[$box yMin] + $height}]]
          if {[overlaps $target $held]} continue
          $driver setOrient [$row getOrient]
          $driver setLocation $candidate [$box yMin]
          $driver setPlacementStatus FIRM
          $driver setDoNotTouch 1
          lappend held $target
          set placed 1
          break
        }
      }
      if {$placed} break
    }
    incr moved $placed
  }
  utl::info FLW 68 "$moved leaf clock buffers moved over their registers"

  # The alignment times the top's clock wires on the tree's M5 RC. With the global route's layers chosen by
  # resistance, the hub's clock pin arrived at 376.9 ps at SS on the global route against 497.1 ps on M3's
  # RC, which left in_valid 34.7 ps short (run 124).
  estimate_parasitics -placement
  partition_clock_feeds
  align_partitions
}
