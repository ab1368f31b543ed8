proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ports matching any of the patterns, in bus order
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# track positions (dbu) on one edge within [from, to] um, clear of the supply straps on the same layer
proc edge_tracks {layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set straps {}
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} continue
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$tech_layer getDirection] eq "VERTICAL"} {
          lappend straps [list [$box xMin] [$box xMax]]
        } else {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set clearance [expr {2 * [$tech_layer getPitch]}]
  set low [dbu $from]
  set high [dbu $to]
  set free {}
  foreach position $positions {
    if {$position < $low || $position > $high} continue
    set blocked 0
    foreach strap $straps {
      if {$position > [lindex $strap 0] - $clearance && $position < [lindex $strap 1] + $clearance} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $position
    }
  }
  return $free
}

proc place_port {name layer side position} {
  set die [[ord::get_db_block] getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set length 0.2
  set offset [expr {$length / 2}]
  set at [microns $position]
  switch $side {
    bottom {set location [list $at [expr {[microns [$die yMin]] + $offset}]]}
    top {set location [list $at [expr {[microns [$die yMax]] - $offset}]]}
    left {set location [list [expr {[microns [$die xMin]] + $offset}] $at]}
    right {set location [list [expr {[microns [$die xMax]] - $offset}] $at]}
  }
  if {$side in {bottom top}} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# ports spread evenly over the free tracks of an edge segment, in list order from low to high coordinate
proc place_port_row {names side layer from to} {
  set tracks [edge_tracks $layer $from $to]
  set count [llength $names]
  if {$count == 0} return
  if {$count > [llength $tracks]} {
    utl::error FLW 20 "$count ports need more than the [llength $tracks] tracks of $layer between $from and $to um"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $names {
    place_port $name $layer $side [lindex $tracks [expr {int($step * ($index + 0.5))}]]
    incr index
  }
}

# each port on the free track nearest to its wanted position (um), in the order given
proc place_ports_near {wanted side layer} {
  set die [[ord::get_db_block] getDieArea]
  if {$side in {bottom top}} {
    set tracks [edge_tracks $layer [microns [$die xMin]] [microns [$die xMax]]]
  } else {
    set tracks [edge_tracks $layer [microns [$die yMin]] [microns [$die yMax]]]
  }
  set count [llength $tracks]
  foreach {name position} $wanted {
    set target [dbu $position]
    set low [lsearch -integer -sorted -bisect $tracks $target]
    set high [expr {$low + 1}]
    while {$low >= 0 && [info exists ::claimed($side,$low)]} {
      incr low -1
    }
    while {$high < $count && [info exists ::claimed($side,$high)]} {
      incr high
    }
    set best ""
    foreach candidate [list $low $high] {
      if {$candidate < 0 || $candidate >= $count} continue
      set distance [expr {abs([lindex $tracks $candidate] - $target)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $candidate $distance]
      }
    }
    if {$best eq ""} {
      utl::error FLW 21 "no free $layer track left on the $side edge for $name"
    }
    set ::claimed($side,[lindex $best 0]) 1
    place_port $name $layer $side [lindex $tracks [lindex $best 0]]
  }
}
