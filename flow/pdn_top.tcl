add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the top's own rows, M8 straps every 10 um a rail, and M9, which carries no signal, as 2 um straps
# every 6 um a rail: the bumps' current reaches the partitions' stacks over M9. M7 carries vias only, to keep
# its tracks over lane 1 for lane 0's bus.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# pdngen cannot tie the rails of the narrow channels to M9 alone (PDN-0179), so the top's rows get M5 straps,
# which stop at the partitions' obstructions
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
set m9_width 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 cuts at the deck's 78 nm pitch, and six rows at most, which keep the stacks' M6 pads under M6's maximum
# width of 0.64 um under the 1.6 um M8 straps
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
# pdngen's default V8 array breaks the cut spacing rule, so its cuts are spread
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins up to M9. Cuts at 98 nm clear V8's 97 nm pitch and give arrays an even
# number of nanometres across, which centre on the grid. Four columns keep the M7 pads under M7's maximum
# width of 0.64 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.098 0.098} -max_columns 4

# the factor SRAM's supply pins run on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The partitions give each strap as pins of 12 um or more, so an M9 strap over the gap between two pins gets a
# partial stack on each side. Their pads are centred on overlaps of any width, which puts edges off the
# manufacturing grid, so only stacks under a whole strap are kept. Every pin holds at least one.
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    set partial {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[regexp {^via[678]_[789]_(\d+)_288_} [[$box getBlockVia] getName] -> width] && $width != [dbu $m9_width]} {
        lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
    # and the M7 and M8 pads between their cuts, which pdngen may draw wider than the cuts
    set reach [dbu 0.2]
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M7 M8}} continue
      if {[$box getDX] > [dbu 1.0] && [$box getDY] > [dbu 1.0]} continue
      foreach area $partial {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# Over the partitions the stacks' M7 pads (0.582 x 0.228 um, one every 5.4 um up each column under an M9
# strap) leave no through track within M7's wide-metal spacing of 0.072 um. The global router counts vertical
# capacity at gcell edges, which the short pads rarely cross, so it sent nets along the columns, and the
# detailed router left 81 violations on seven of them after 64 passes (run 160): it keeps a wire at M7's
# minimum spacing of 0.032 um from a fixed shape, where its checker wants the wide-metal 0.072 um.
# One obstruction over each column, widened by the difference, kept wires clear of the pads, but the checker
# spaces that 0.662 um obstruction as wide metal too, and the router left 28 wires 0.021 to 0.069 um from
# obstructions (run 178; the same with the obstruction's effective width at the minimum, which the router does
# not read, run 180). So each M7 track whose wire would come within 0.072 um of a column's pads, or of its
# ends, is blocked by an obstruction of the wire's own width (0.032 um): the checker spaces such a strip at
# the minimum, which the router keeps, and the next free track lies at the wide-metal spacing from the pads.
# The router does not stream obstructions.
set m7 [[ord::get_db_tech] findLayer M7]
set reach [expr {[dbu 0.072] + [$m7 getWidth] / 2}]
set half [expr {[$m7 getWidth] / 2}]
set tracks [[[ord::get_db_block] findTrackGrid $m7] getGridX]
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend blocks $inst
  }
}
set columns {}
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match {via[67]_[78]_*} [$via getName]]} continue
      lassign [$box getViaXY] x y
      set owner ""
      foreach inst $blocks {
        set outline [$inst getBBox]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          set owner [$inst getName]
        }
      }
      if {$owner eq ""} continue
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m7} continue
        set key [list $owner [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
        set y0 [expr {$y + [$shape yMin]}]
        set y1 [expr {$y + [$shape yMax]}]
        if {[dict exists $columns $key]} {
          lassign [dict get $columns $key] low high
          dict set columns $key [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
        } else {
          dict set columns $key [list $y0 $y1]
        }
      }
    }
  }
}
# the pads of one stack that overlap in x make one column, within one partition
set merged {}
foreach key [lsort -index 0 [lsort -integer -index 1 [dict keys $columns]]] {
  lassign $key owner x0 x1
  lassign [dict get $columns $key] y0 y1
  if {[llength $merged] && [lindex $merged end 0] eq $owner && $x0 <= [lindex $merged end 2]} {
    lassign [lindex $merged end] - mx0 mx1 my0 my1
    lset merged end [list $owner $mx0 [expr {max($mx1, $x1)}] [expr {min($my0, $y0)}] [expr {max($my1, $y1)}]]
  } else {
    lappend merged [list $owner $x0 $x1 $y0 $y1]
  }
}
set strips 0
foreach column $merged {
  lassign $column - x0 x1 y0 y1
  set count 0
  foreach track $tracks {
    if {$track + $reach > $x0 && $track - $reach < $x1} {
      odb::dbObstruction_create [ord::get_db_block] $m7 [expr {$track - $half}] [expr {$y0 - [dbu 0.072]}] \
        [expr {$track + $half}] [expr {$y1 + [dbu 0.072]}]
      incr count
      incr strips
    }
  }
  if {$count == 0} {
    utl::error FLW 131 "no M7 track under the column of pads at x = [microns $x0] um"
  }
}
utl::info FLW 130 "$strips M7 routing obstructions on the tracks of [llength $merged] columns of the partitions' stacks"
