set database $::env(DATABASE)
set output $::env(OUTPUT)
if {![file exists $database]} {
  utl::error FLW 110 "no database $database"
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.3f [expr {$value / $::units}]]
}

# outline
if {![[$block getDieAreaPolygon] isRect]} {
  utl::error FLW 111 "the die area of [$block getName] is a polygon, and only a rectangle with notches is read"
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

# A notch is a box at the die's edge that is obstructed on every routing layer. The L's notch is made so, since
# nothing of the unit may lie there, and its inner edges carry the ingress pins.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set notches {}
if {[dict exists $obstructions [lindex $routing_layers 0]]} {
  foreach candidate [dict get $obstructions [lindex $routing_layers 0]] {
    lassign $candidate x0 y0 x1 y1
    if {$x0 != $die_x0 && $y0 != $die_y0 && $x1 != $die_x1 && $y1 != $die_y1} continue
    set everywhere 1
    foreach layer $routing_layers {
      set covered 0
      if {[dict exists $obstructions $layer]} {
        foreach other [dict get $obstructions $layer] {
          lassign $other a0 b0 a1 b1
          if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        set everywhere 0
        break
      }
    }
    if {$everywhere && $candidate ni $notches} {
      lappend notches $candidate
    }
  }
}

# The edge that a pin shape lies on: the die's sides, and each notch side inside the die. A shape must lie in
# the outline, touch exactly one edge and lie along it.
proc shape_edges {x0 y0 x1 y1} {
  if {$x0 < $::die_x0 || $y0 < $::die_y0 || $x1 > $::die_x1 || $y1 > $::die_y1} {
    return outside
  }
  foreach notch $::notches {
    lassign $notch a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return outside
    }
  }
  set edges {}
  if {$x0 == $::die_x0} {lappend edges left}
  if {$x1 == $::die_x1} {lappend edges right}
  if {$y0 == $::die_y0} {lappend edges bottom}
  if {$y1 == $::die_y1} {lappend edges top}
  foreach notch $::notches {
    lassign $notch a0 b0 a1 b1
    set along_y [expr {$y0 >= $b0 && $y1 <= $b1}]
    set along_x [expr {$x0 >= $a0 && $x1 <= $a1}]
    if {$x1 == $a0 && $a0 != $::die_x0 && $along_y} {lappend edges notch_left}
    if {$x0 == $a1 && $a1 != $::die_x1 && $along_y} {lappend edges notch_right}
    if {$y1 == $b0 && $b0 != $::die_y0 && $along_x} {lappend edges notch_bottom}
    if {$y0 == $b1 && $b1 != $::die_y1 && $along_x} {lappend edges notch_top}
  }
  return $edges
}

# every shape of every port
set rows {}
set problems {}
set ports 0
foreach bterm [$block getBTerms] {
  incr ports
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
      lappend problems "$name has a pin that is not placed ([$bpin getPlacementStatus])"
      continue
    }
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set place "$layer [um $x0] [um $y0] [um $x1] [um $y1] um"
      set edges [shape_edges $x0 $y0 $x1 $y1]
      if {$edges eq "outside"} {
        lappend problems "$name has a shape outside the outline ($place)"
        continue
      }
      if {$supply} {
        set side area
      } elseif {[llength $edges] == 0} {
        lappend problems "$name is off every edge ($place)"
        continue
      } elseif {[llength $edges] > 1} {
        lappend problems "$name is at a corner, on [join $edges { and }] ($place)"
        continue
      } else {
        set side [lindex $edges 0]
      }
      set along [expr {$side in {left right notch_left notch_right} ? $y0 + $y1 : $x0 + $x1}]
      lappend rows [list $side $along $name [string tolower [$bterm getIoType]] $layer \
        [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
  if {!$shapes} {
    lappend problems "$name has no pin shape"
  }
}
if {!$ports} {
  lappend problems "[$block getName] has no ports"
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    utl::warn FLW 112 $problem
  }
  utl::error FLW 113 "[llength $problems] pin shapes or ports of [$block getName] cannot be placed on the outline"
}

# each side from its low to its high coordinate, supply shapes last
set side_order {left bottom right top notch_left notch_bottom notch_right notch_top area}
set rows [lsort -dictionary -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -command {apply {{a b} {
  expr {[lsearch $::side_order [lindex $a 0]] - [lsearch $::side_order [lindex $b 0]]}
}}} $rows]

set counts {}
foreach row $rows {
  dict incr counts [lindex $row 0]
}
set outline "die [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1]"
foreach notch $notches {
  append outline ", notch [join [lmap value $notch {um $value}]]"
}

set text [open $output.tmp w]
puts $text "# generated by flow/pin_order.tcl from $database"
puts $text "# design [$block getName], $ports ports, outline in um: $outline"
puts $text "# shapes by side: [join [lmap {side count} $counts {string cat $side " " $count}] {, }]"
puts $text "# side order port direction layer x y x0 y0 x1 y1"
set previous ""
foreach row $rows {
  lassign $row side along name direction layer x y x0 y0 x1 y1
  if {$side ne $previous} {
    set index 0
    set previous $side
  }
  incr index
  puts $text [join [list $side $index $name $direction $layer $x $y $x0 $y0 $x1 $y1] " "]
}
close $text
file rename -force $output.tmp $output
utl::info FLW 114 "[llength $rows] pin shapes of $ports ports in $output: [join [lmap {side count} $counts {string cat $side " " $count}] {, }]"
