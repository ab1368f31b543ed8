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
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      odb::dbObstruction_create $block $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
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

# ingress words 0 and 1 with the controls on the notch's vertical edge, words 2 and 3 on its horizontal edge
# straight above their hub pins, each result stream straight below its hub pins, the rest on the left edge
proc place_io {} {
  set top [top_arrangement]
  lassign [dict get $top notch] x0 y0 x1 y1
  set tech [ord::get_db_tech]

  set names [concat [ports in_valid in_first in_last in_ready] [bits in_data 0 127]]
  set pitch [[$tech findLayer M6] getPitch]
  set first [expr {(([dbu $y0] + 4 * $pitch) / $pitch) * $pitch + [dbu 0.016]}]
  set step [expr {(([dbu $y1] - $first - 4 * $pitch) / [llength $names] / $pitch) * $pitch}]
  set index 0
  foreach name $names {
    place_notch_port $name M6 notch_left [expr {$first + $index * $step}]
    incr index
  }

  set pitch [[$tech findLayer M7] getPitch]
  set used {}
  foreach name [concat [bits in_data 128 255]] {
    set x [expr {([dbu [hub_pin_x $name]] / $pitch) * $pitch + [dbu 0.016]}]
    set x [expr {max($x, [dbu $x0] + 4 * $pitch + [dbu 0.016])}]
    while {[dict exists $used $x]} {
      incr x $pitch
    }
    dict set used $x 1
    place_notch_port $name M7 notch_bottom $x
  }

  set wanted {}
  foreach name [ports res*] {
    lappend wanted $name [hub_pin_x $name]
  }
  place_ports_near $wanted bottom M5

  set left [ports clk axi_clk rst_n axi_rst_n s_axi_* scan_in* scan_out* scan_en test_mode]
  lassign [dict get $top u_lane1] lane_x lane_y
  place_port_row $left left M6 $lane_y [expr {$y1 - 4.32}]
}

# chain 11 on clk, chain 12 on axi_clk; chains 0 to 10 pass through the partitions
proc stitch_scan {} {
  stitch_by_clock {clk 11 axi_clk 12}
}
