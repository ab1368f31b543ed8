# every DFFHQNx to the SDFHx of the same drive, enable on scan_en; the data path keeps its polarity (QN)
proc swap_scan_cells {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || ![[$inst getMaster] isSequential]} continue
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
      utl::error FLW 40 "[$inst getName] ($master) has no scan twin"
    }
  }
  utl::info FLW 41 "$count flip-flops swapped to scan cells"
}

# flops of a chain in a U: up the left half of their box in bands, then down the right half
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_order {flops} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [center $flop] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [dbu 4.32]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set direction [expr {$row % 2 ? -1 : 1}]
      lappend up [list $row [expr {$direction * $x}] $flop]
    } else {
      set direction [expr {$row % 2 ? 1 : -1}]
      lappend down [list [expr {-$row}] [expr {$direction * $x}] $flop]
    }
  }
  set order {}
  foreach entry [concat [lsort -integer -index 0 [lsort -integer -index 1 $up]] \
                        [lsort -integer -index 0 [lsort -integer -index 1 $down]]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chain k from scan_in[k] to scan_out[k]; chains alternate polarity at every stage, since SDFH has QN only
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop [chain_order $flops] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$flop findITerm QN]]
  }

  # the RTL ties scan_out low until the chain is stitched
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 42 "chain $index: [llength $flops] flip-flops"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# chains of equal length in vertical slabs from left to right
proc stitch_by_location {count} {
  set entries {}
  foreach flop [scan_flops] {
    lappend entries [list [lindex [center $flop] 0] $flop]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend sorted [lindex $entry 1]
  }
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    stitch_chain $index [lrange $sorted $first $last]
  }
}

# the port that clocks a register, through buffers and clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 43 "no clock port found for [$flop getName]"
}

# one chain for each clock domain, on the given chain indices
proc stitch_by_clock {chains} {
  set domains {}
  foreach flop [scan_flops] {
    dict lappend domains [clock_port $flop] $flop
  }
  dict for {port index} $chains {
    if {![dict exists $domains $port]} {
      utl::error FLW 44 "no flip-flops on $port"
    }
    stitch_chain $index [dict get $domains $port]
  }
  if {[dict size $domains] != [dict size $chains]} {
    utl::error FLW 45 "flip-flops on [dict keys $domains], chains for [dict keys $chains]"
  }
}
