source flow/common.tcl
source flow/pins.tcl
source flow/report.tcl

# slow and fast corners in one session
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [cell_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  foreach name $macros {
    read_liberty -corner $corner [lindex [macro_files $name] 1]
  }
  foreach name $partitions {
    read_liberty -corner $corner build/$name/views/${name}_$corner.lib
  }
}
read_db $results/3_place.odb

read_constraints $sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}]
hold_partition_constants

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $place_dont_use
estimate_parasitics -placement

# The SRAMs come off the clock for the tree build, or the builder gives them a macro tree of their own that
# is clocked well before the registers. They go back on the nearest leaf of the ungated register tree.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# tree, built for the clock slew limit at SS
set_max_transition -clock_path 60 [all_clocks]
repair_clock_inverters
# Leaf clusters are kept small: with the builder's default, a leaf buffer of the hub's gather tree drove
# twelve registers spread over 36 um, 55 ps slower than its neighbours (hub skew 107 ps at FF, 77 with this).
# a level may build its own tree (build_clock_tree)
if {[info procs build_clock_tree] ne ""} {
  build_clock_tree
} else {
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 10 -sink_clustering_size 8 \
    -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L}
}
set_propagated_clock [all_clocks]

# leaves of the ungated register tree: nets reached from the clock port through buffers only
set root [[$block findBTerm clk] getNet]
set pending [list $root]
set leaves {}
set delay_buffers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      incr registers
    } elseif {[string match BUF* [$master getName]]} {
      # the builder's dummy loads drive nothing
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend pending $output
      if {[string match delaybuf* [[$iterm getInst] getName]]} {
        lappend delay_buffers [$iterm getInst]
      }
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  $pin connect [lindex $best 0]
  utl::info FLW 60 [format "%s on %s, %.1f um from its driver" [[$pin getInst] getName] \
    [[lindex $best 0] getName] [microns [lindex $best 1]]]
}

# The ungated tree has fewer than 200 sinks, so the builder clusters none of them under leaf buffers, and
# its last branches ran up to 100 um to scattered registers and the SRAMs (290 ps of slew at SS). Its
# registers are grouped, 20 um across at most, each group under a leaf buffer of its own like the gated
# trees' sinks. Each SRAM gets a leaf buffer to itself, since its clock pin loads as much as 50 registers.
set span [dbu 20]
set groups {}
foreach net $leaves {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # buffers further down the trunk stay where the builder put them
    set inst [$iterm getInst]
    if {![$inst isBlock] && ![[$inst getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    set sink [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    if {[[$iterm getInst] isBlock]} {
      lappend groups $net [list $sink]
    } else {
      lappend sinks $sink
    }
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink distance x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    lappend groups $net $group
  }
}

set split 0
foreach {net group} $groups {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_leaf_regs_$split]
  set branch [odb::dbNet_create $block clknet_leaf_regs_$split]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    lassign $sink distance x y iterm
    $iterm disconnect
    $iterm connect $branch
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $group]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  incr split
}
utl::info FLW 62 "ungated tree: $split leaf buffers"
global_connect
estimate_parasitics -placement

# The builder balanced the ungated tree on its unbuffered leaves, and it came out later than the gated
# trees at SS. Delay buffers are taken off its trunk, one per 18 ps of the difference in mean arrival.
set leaf_names [lmap net $leaves {$net getName}]
set ungated {}
set gated {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set latency [expr {[dict get $corners SS] * 1e12}]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net in $leaf_names || [string match clknet_leaf_regs_* $net]} {
    lappend ungated $latency
  } else {
    lappend gated $latency
  }
}
set late [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated] - [tcl::mathop::+ {*}$gated] / [llength $gated]}]
set removed 0
foreach buffer $delay_buffers {
  if {$late < 9 || $removed == [llength $delay_buffers] - 1} break
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set late [expr {$late - 18}]
  incr removed
}
utl::info FLW 63 [format "ungated tree: %d delay buffers removed, %.1f ps late at SS after" $removed $late]
estimate_parasitics -placement

# axi_clk is divided from clk outside the unit, and its registers exchange data with clk's. A chain of the
# tree's buffers after its port brings its mean arrival at SS to clk's, which the builder does not balance
# across clocks.
proc mean_latency {clock {corner SS}} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc worst_offset {clock} {
  return [expr {max(abs([mean_latency $clock SS] - [mean_latency clk SS]), \
                    abs([mean_latency $clock FF] - [mean_latency clk FF]))}]
}

proc remove_root_delay {port} {
  set root [$port getNet]
  foreach iterm [$root getITerms] {
    set buffer [$iterm getInst]
  }
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $root
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc add_root_delay {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set x [[$port getBBox] xMin]
  set y [[$port getBBox] yMin]
  for {set index 0} {$index < $count} {incr index} {
    set root [$port getNet]
    set number [llength [get_cells -quiet clkbuf_root_delay_*]]
    set buffer [odb::dbInst_create $block $master clkbuf_root_delay_$number]
    set net [odb::dbNet_create $block clknet_root_delay_$number]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + [dbu 2]}] $y
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {$clock eq "clk"} continue
  set port [$block findBTerm $clock]
  set target [mean_latency clk]
  set before [mean_latency $clock]
  if {$target - $before < 9} continue
  # the first buffer also takes over the port's wire, so a stage is measured on the second
  add_root_delay $port 1
  set first [mean_latency $clock]
  add_root_delay $port 1
  set stage [expr {[mean_latency $clock] - $first}]
  if {$stage <= 0} {
    utl::error FLW 65 "$clock: a root delay buffer adds no delay"
  }
  add_root_delay $port [expr {max(0, int(round(($target - $first) / $stage)) - 2)}]
  while {[mean_latency $clock] < $target - $stage / 2} {
    add_root_delay $port 1
  }
  # The chain is all cell delay and the clk tree partly wire, so the chain is relatively slower at FF.
  # Buffers come off again while that evens the offset between the two corners.
  set offset [worst_offset $clock]
  while {[llength [get_cells -quiet clkbuf_root_delay_*]] > 1} {
    remove_root_delay $port
    set shorter [worst_offset $clock]
    if {$shorter >= $offset} {
      add_root_delay $port 1
      break
    }
    set offset $shorter
  }
  utl::info FLW 64 [format "%s: %d root delay buffers, mean arrival %.1f ps against clk's %.1f ps at SS, %.1f against %.1f ps at FF" \
    $clock [llength [get_cells -quiet clkbuf_root_delay_*]] [mean_latency $clock] $target \
    [mean_latency $clock FF] [mean_latency clk FF]]
}

# Useful skew: where a level names a partition instance and a delay at SS (partition_clock_delay), a chain
# of the tree's buffers ahead of the partition's clock pin brings its arrival that much later, for inputs
# that reach it late from the top's ports and registers. The buffers are legalized with the repair's.
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
}

proc add_pin_delay {pin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set iterm [$block findITerm $pin]
  set box [$iterm getBBox]
  set number [llength [get_cells -quiet clkbuf_pin_delay_*]]
  set buffer [odb::dbInst_create $block $master clkbuf_pin_delay_$number]
  set net [odb::dbNet_create $block clknet_pin_delay_$number]
  $net setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [dbu 1.08]}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

if {[info exists partition_clock_delay]} {
  foreach {inst delay} $partition_clock_delay {
    set pin $inst/clk
    set before [pin_arrival $pin SS]
    set before_ff [pin_arrival $pin FF]
    add_pin_delay $pin
    while {[pin_arrival $pin SS] < $before + $delay - 10} {
      add_pin_delay $pin
    }
    utl::info FLW 66 [format "%s: %d delay buffers, arrival %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $pin \
      [llength [get_cells -quiet clkbuf_pin_delay_*]] $before [pin_arrival $pin SS] $before_ff [pin_arrival $pin FF]]
  }
}

if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}]
hold_partition_constants
set_max_transition -clock_path 60 [all_clocks]

# timing repair after the tree
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -setup -setup_margin 10 -verbose
# hold repair may use the delay cells, which placement bars with the fractional drives
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# the hub's inputs, with no minimum delay against registers late in the tree, take about a third of its cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
set hold_buffers [expr {[llength [get_cells -quiet hold*]] - $hold_before}]
utl::info FLW 61 "$hold_buffers hold buffers"

detailed_placement {*}$legalizer_options
check_placement -verbose
estimate_parasitics -placement

write_db $results/4_cts.odb
report_stage $results/4_cts
report_cts -out_file $results/4_cts.tree.rpt

# insertion delay, skew and clock-pin slew by corner
set text [open $results/4_cts.clock.rpt w]
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$pin_slew > $slew} {
    set slew $pin_slew
    set worst [get_full_name $pin]
  }
}
puts $text [format "clock-pin slew at most %.1f ps (SS), at %s" $slew $worst]
foreach corner {SS FF} {
  set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes $corner] {get_property $path slack}]]
  set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scenes $corner] {get_property $path slack}]]
  puts $text [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}
puts $text "$hold_buffers hold buffers"
close $text
report_clock_latency -scenes SS >> $results/4_cts.clock.rpt
report_clock_latency -scenes FF >> $results/4_cts.clock.rpt
report_clock_skew -setup -scenes SS >> $results/4_cts.clock.rpt
report_clock_skew -hold -scenes FF >> $results/4_cts.clock.rpt
puts [exec cat $results/4_cts.clock.rpt]
