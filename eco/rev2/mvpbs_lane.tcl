# rounding of both trees' results ahead of E6, with the a'[0] mark

proc result_flop {bit} {
  return [find_inst "res_data\\\[$bit\\\]_reg"]
}

# OR of the nets as alternating NOR and NAND levels of two or three inputs, which gives the OR itself after
# an even number of levels
proc any_set {name inputs} {
  set level 0
  set nets $inputs
  while {[llength $nets] > 1} {
    set kind [expr {$level % 2 ? "NAND" : "NOR"}]
    set groups [expr {([llength $nets] + 2) / 3}]
    set next {}
    set first 0
    for {set group 0} {$group < $groups} {incr group} {
      set size [expr {([llength $nets] - $first) / ($groups - $group)}]
      set members [lrange $nets $first [expr {$first + $size - 1}]]
      lappend next [gate ${kind}[llength $members]x1_ASAP7_75t_L ${name}_${level}_$group $members]
      incr first $size
    }
    set nets $next
    incr level
  }
  if {$level % 2} {
    utl::error FLW 232 "$name: [llength $inputs] inputs give an odd number of levels"
  }
  return [lindex $nets 0]
}

# The value rounded to its top 16 bits: bit 47 is added to bits 63 to 48 when bits 46 to 0 are not all
# zero or when half_up is high. The final adder's carry makes bits 40 to 46 the latest of the low part
# (up to 80 ps after bit 39 at SS), so they take two levels of the OR and the rest four. The round-up
# bit is built twice to halve its load.
proc round_value {tree value half_up} {
  set prefix eco_rev2_round${tree}
  set v $value

  set early [lrange $v 0 39]
  if {$half_up ne ""} {
    lappend early $half_up
  }
  set early_any [any_set ${prefix}_early $early]
  set late_any [any_set ${prefix}_late [lrange $v 40 46]]
  set up {}
  foreach copy {0 1} {
    set net [new_net ${prefix}_up_${copy}_y]
    add_cell OA21x2_ASAP7_75t_L ${prefix}_up_$copy [list A1 $late_any A2 $early_any B [lindex $v 47] Y $net]
    lappend up $net
  }
  lassign $up up_low up_high

  # carries into bits 49 to 63: the round-up bit and every bit below from 48
  set bit [lmap index {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62} {lindex $v $index}]
  set p5 [gate AND5x1_ASAP7_75t_L ${prefix}_and_48_52 [lrange $bit 0 4]]
  set p53_56 [gate AND4x1_ASAP7_75t_L ${prefix}_and_53_56 [lrange $bit 5 8]]
  set p53_57 [gate AND5x1_ASAP7_75t_L ${prefix}_and_53_57 [lrange $bit 5 9]]
  set p10 [gate AND2x2_ASAP7_75t_L ${prefix}_and_48_57 [list $p5 $p53_57]]
  set p58_61 [gate AND4x1_ASAP7_75t_L ${prefix}_and_58_61 [lrange $bit 10 13]]
  set p58_62 [gate AND5x1_ASAP7_75t_L ${prefix}_and_58_62 [lrange $bit 10 14]]
  set terms [list \
    [list $up_low] \
    [list $up_low [lindex $bit 0]] \
    [list $up_low {*}[lrange $bit 0 1]] \
    [list $up_low {*}[lrange $bit 0 2]] \
    [list $up_low {*}[lrange $bit 0 3]] \
    [list $up_low $p5] \
    [list $up_low $p5 [lindex $bit 5]] \
    [list $up_low $p5 {*}[lrange $bit 5 6]] \
    [list $up_high $p5 {*}[lrange $bit 5 7]] \
    [list $up_high $p5 $p53_56] \
    [list $up_high $p10] \
    [list $up_high $p10 [lindex $bit 10]] \
    [list $up_high $p10 {*}[lrange $bit 10 11]] \
    [list $up_high $p10 {*}[lrange $bit 10 12]] \
    [list $up_high $p10 $p58_61] \
    [list $up_high $p10 $p58_62]]
  set masters {1 "" 2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1}

  # each top bit flips with its carry
  set rounded {}
  for {set index 0} {$index < 16} {incr index} {
    set term [lindex $terms $index]
    if {[llength $term] == 1} {
      set carry [lindex $term 0]
    } else {
      set master [dict get $masters [llength $term]]_ASAP7_75t_L
      set carry [gate $master ${prefix}_carry_$index $term]
    }
    lappend rounded [gate XOR2x2_ASAP7_75t_L ${prefix}_sum_$index [list [lindex $v [expr {48 + $index}]] $carry]]
  }
  return $rounded
}

# results of both trees, as the base's E6 register takes them
set values {}
foreach tree {0 1} {
  set value {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend value [pin_net [result_flop [expr {64 * $tree + $bit}]] D]
  }
  lappend values $value
}

# The cleared bits' flip-flops and the inverters behind them go, and their output buffers take a tie cell,
# as synthesis ties the cleared bits low. Ties are shared by eight neighbouring buffers.
set buffers {}
foreach tree {0 1} {
  for {set bit 0} {$bit < 48} {incr bit} {
    set index [expr {64 * $tree + $bit}]
    set flop [result_flop $index]
    set port_net [[[ord::get_db_block] findBTerm "res_data\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set inverter ""
    if {$buffer ne "" && [regexp {^BUF} [[$buffer getMaster] getName]]} {
      foreach iterm [[pin_net $buffer A] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inverter [$iterm getInst]
        }
      }
    }
    if {$inverter eq "" || ![regexp {^INV} [[$inverter getMaster] getName]] ||
        [pin_net $inverter A] ne [pin_net $flop QN]} {
      utl::error FLW 230 "res_data\[$index\] is not driven by its flip-flop through an inverter and a buffer"
    }
    set between [pin_net $buffer A]
    [$buffer findITerm A] disconnect
    remove_cell $inverter
    odb::dbNet_destroy $between
    remove_flop [$flop getName]
    lappend buffers [list [lindex [center $buffer] 0] $buffer]
  }
}
set buffers [lmap entry [lsort -integer -index 0 $buffers] {lindex $entry 1}]
for {set first 0} {$first < [llength $buffers]} {incr first 8} {
  set tie [new_net eco_rev2_tie_low_${first}_y]
  add_cell TIELOx1_ASAP7_75t_L eco_rev2_tie_low_$first [list L $tie]
  foreach buffer [lrange $buffers $first [expr {$first + 7}]] {
    [$buffer findITerm A] connect $tie
  }
}

# a'[0] mark: a read at offset 0 in lane 0, registered beside the read request and carried to E5. The
# flip-flops hold true values as synthesis maps them (D in, QN out), so an inverter follows each one.
set block [ord::get_db_block]

# A buffer of its own at each rd_addr port, since every port must meet a buffer ahead of its logic (the
# electrical check's port_buffers, run 154).
set address {}
foreach bit {0 1 2 3 4 5 6 7} {
  set port [[$block findBTerm "rd_addr\[$bit\]"] getNet]
  lappend address [gate BUFx2_ASAP7_75t_L eco_rev2_origin_address_buffer_$bit [list $port]]
}

set lane_low [pin_net [find_inst {lane_number\[0\]_reg}] QN]
set lane_high [pin_net [find_inst {lane_number\[1\]_reg}] QN]
set lane_zero [gate AND2x2_ASAP7_75t_L eco_rev2_origin_lane_zero [list $lane_low $lane_high]]
set pairs {}
foreach low {0 2 4 6} {
  lappend pairs [gate NOR2x1_ASAP7_75t_L eco_rev2_origin_address_zero_$low [lrange $address $low [expr {$low + 1}]]]
}
set any_low [gate NAND3x1_ASAP7_75t_L eco_rev2_origin_address_low [list {*}[lrange $pairs 0 1] $lane_zero]]
set any_high [gate NAND2x1_ASAP7_75t_L eco_rev2_origin_address_high [lrange $pairs 2 3]]
set mark [gate NOR2x1_ASAP7_75t_L eco_rev2_origin_decode [list $any_low $any_high]]

# The decode takes rd_addr at its ports, ahead of the input buffers and of the hold buffers that some bits
# have, since the buffered path missed setup at SS by 136 ps. Two hold buffers then keep FF hold at the
# first flip-flop, where the ports' minimum input delay is 0.
set mark [gate HB4xp67_ASAP7_75t_L eco_rev2_origin_hold_0 [list $mark]]
set mark [gate HB1xp67_ASAP7_75t_L eco_rev2_origin_hold_1 [list $mark]]

set flops {}
set names [list origin_request {*}[lmap stage {0 1 2 3 4 5} {string cat "origin_delay\\\[" $stage "\\\]"}]]
foreach name $names {
  set label eco_rev2_[regsub -all {\\|\[|\]} $name {}]
  set inverted [new_net ${label}_n]
  set flop [add_cell SDFHx1_ASAP7_75t_L ${name}_reg [list D $mark QN $inverted]]
  set mark [gate INVx1_ASAP7_75t_L ${label}_inverter [list $inverted] $name]
  lappend flops $flop
}
set half_up $mark

set rounded {}
foreach tree {0 1} {
  lappend rounded [round_value $tree [lindex $values $tree] [expr {$tree == 0 ? $half_up : ""}]]
}
foreach tree {0 1} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set iterm [[result_flop [expr {64 * $tree + 48 + $bit}]] findITerm D]
    $iterm disconnect
    $iterm connect [lindex $rounded $tree $bit]
  }
}

# The mark's flip-flops join the nearest leaf of the ungated core clock and the scan chain there. They are
# placed first, so that the nearest leaf is known.
place_new_cells $eco_cells
set root [clock_root [pin_net [find_inst {lane_number\[0\]_reg}] CLK]]
foreach flop $flops {
  lassign [nearest_leaf $root [center $flop] $flops] leaf next
  join_leaf_and_chain $flop $leaf $next
  utl::info FLW 231 "[$flop getName] on [$leaf getName], ahead of [$next getName] in its chain"
}
