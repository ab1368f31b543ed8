# rounding of both trees' results ahead of E6, with the a'[0] mark

proc result_flop {bit} {
  return [find_inst "res_data\\\[$bit\\\]_reg"]
}

# The value rounded to its top 16 bits: bit 47 is added to bits 63 to 48 when bits 46 to 0 are not all
# zero or when half_up is high. The 47-input OR settles early (bit 46 arrives about 80 ps before bit 63
# at SS), so the increment's carries take it at their last gate, and it is built twice to halve its load.
proc round_value {tree value half_up} {
  set prefix eco_rev2_round${tree}
  set v $value

  # bits 46 to 0, with half_up beside the last two
  set groups {}
  for {set low 0} {$low < 45} {incr low 5} {
    lappend groups [gate OR5x1_ASAP7_75t_L ${prefix}_or_$low [lrange $v $low [expr {$low + 4}]]]
  }
  if {$half_up eq ""} {
    lappend groups [gate OR2x2_ASAP7_75t_L ${prefix}_or_45 [lrange $v 45 46]]
  } else {
    lappend groups [gate OR3x1_ASAP7_75t_L ${prefix}_or_45 [concat [lrange $v 45 46] $half_up]]
  }
  set low_half [gate OR5x1_ASAP7_75t_L ${prefix}_or_low [lrange $groups 0 4]]
  set high_half [gate OR5x1_ASAP7_75t_L ${prefix}_or_high [lrange $groups 5 9]]
  set up {}
  foreach copy {0 1} {
    set net [new_net ${prefix}_up_${copy}_y]
    add_cell OA21x2_ASAP7_75t_L ${prefix}_up_$copy [list A1 $low_half A2 $high_half B [lindex $v 47] Y $net]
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
set address [lmap bit {0 1 2 3 4 5 6 7} {buffered_input "rd_addr\[$bit\]"}]
set lane_low [pin_net [find_inst {lane_number\[0\]_reg}] QN]
set lane_high [pin_net [find_inst {lane_number\[1\]_reg}] QN]
set any_low [gate OR4x1_ASAP7_75t_L eco_rev2_origin_address_low [lrange $address 0 3]]
set any_high [gate OR4x1_ASAP7_75t_L eco_rev2_origin_address_high [lrange $address 4 7]]
set zero [gate NOR2x1_ASAP7_75t_L eco_rev2_origin_address_zero [list $any_low $any_high]]
set mark [gate AND3x1_ASAP7_75t_L eco_rev2_origin_decode [list $zero $lane_low $lane_high]]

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
