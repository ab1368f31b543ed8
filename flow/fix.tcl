# Fix stage: the violations that the ECO stage leaves on a routed database, mended on that database.
#  - a load pin over its slew limit gets a repeater half way along an L from its driver, on the side whose
#    midpoint lies outside the partitions and macros;
#  - setup endpoints still failing get a sizing and buffering pass of repair_timing, hold ones a delay pass;
#  - the partition whose clock pin is set later (below) gets a hold delay cell at each pin where the lanes' data
#    reads under the flat allowance at FF with the offset as it stands;
#  - the nets that these edits touch, and the nets named in the router's violation markers, are routed again.
#    Their global route has no M7 capacity over a strip along the vertical edges of each partition, so that a
#    via down from M7 lands outside the partition's M6 obstruction (the top's one short after the ECO stage,
#    net8088 at lane 0's left edge in run 221, came from such a drop; a reroute under that rule was clean,
#    run 232).
# A database without violations or markers is passed on byte for byte, as the ECO stage does.
set start [clock seconds]
set database $::env(RESULTS_DIR)/5_3_eco.odb
source flow/eco_load.tcl

# The router's markers for the database read: the ECO stage's report when it changed the routed database,
# the detailed-route stage's when it passed that database on unchanged.
if {[catch {exec cmp -s $results/5_3_eco.odb $results/5_2_route.odb}]} {
  set marker_report $results/5_3_eco.drc.rpt
} else {
  set marker_report $results/5_2_route.drc.rpt
}
if {![file exists $marker_report]} {
  utl::error FLW 120 "no router report $marker_report for [file tail $database]"
}
set channel [open $marker_report]
set marker_nets {}
set markers 0
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {![string match "*srcs:*" $line]} continue
  foreach token [regexp -all -inline {net:\S+} $line] {
    set name [string range $token 4 end]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 121 "marker net $name of $marker_report is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
}
close $channel
if {$markers && ![llength $marker_nets]} {
  utl::error FLW 122 "$markers markers in $marker_report name no signal net to route again"
}

extract $database $results/5_4_fix.before.spef
set before [corner_figures]
puts "ECO database\n[figure_lines $before]\n$markers router violations"

# A partition's clock pin set later by weaker buffers in place of the last stages of its feed
# (settings in flow/clock_offset.tcl). Flat timing counts the top's input budgets from a reference register near
# the mean arrival of every level's registers, most of them the lanes', while the tree stage aligns each
# partition's feed to the top's own registers in stages of about 23 ps at SS. The hub's ingress controls and
# credits, which have the top's worst flat setup, therefore gain what the hub's pin arrives later against the
# lanes' pins. How much later is bound by the hold at FF of the hub inputs that can take no hold delay (setup at
# SS below offset_setup_keep), less offset_hold_floor; by the lanes' data into the hub, which flat timing reads
# offset_lane_allowance tighter at FF than the views; and by the setup at SS of the partition's own outputs, less
# offset_setup_floor. Inputs with setup to spare that fall below the hold margin are left to the hold pass below.
# Where one of those stages is no longer a BUFx12, as in a revision built on the base's routed top, the offset
# stands as it is, and the lanes' data that read short under it get hold delay cells (below).
source flow/clock_offset.tcl
set offset_lines {}
set offset_protected {}
set offset_changes 0
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
}
proc worst_by_port {side corner partition} {
  set worst {}
  foreach path [find_timing_paths -from [all_inputs] -to [get_cells $partition] -path_delay $side -scenes $corner \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} continue
    set port [get_full_name $start]
    set slack [get_property $path slack]
    if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
      dict set worst $port $slack
    }
  }
  return $worst
}
# pins of the feed's stages, or the partition's clock pin, over their slew limit at either corner
proc feed_slew_violations {stages pin} {
  set names [lmap stage $stages {$stage getName}]
  lappend names $pin
  set count 0
  foreach corner {SS FF} {
    set file [file tempfile name]
    close $file
    report_check_types -max_slew -violators -scenes $corner > $name
    set channel [open $name]
    foreach line [split [read $channel] \n] {
      if {![string match "*VIOLATED*" $line]} continue
      set first [lindex $line 0]
      foreach prefix $names {
        if {[string match "$prefix/*" $first] || $first eq $pin} { incr count }
      }
    }
    close $channel
    file delete $name
  }
  return $count
}
proc worst_slack_of {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}
if {[info exists clock_offset_partition]} {
  set partition $clock_offset_partition
  set pin $partition/clk
  # the feed's stages from the pin back towards the clock port
  set stages {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {[llength $stages] < $offset_stages} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L" || [llength [$net getITerms]] != 2} break
    lappend stages $driver
    set net [[$driver findITerm A] getNet]
  }
  set ss0 [clock_arrival_ps $pin SS]
  set ff0 [clock_arrival_ps $pin FF]
  set setups [worst_by_port max SS $partition]
  set holds [worst_by_port min FF $partition]
  set room ""
  set binding ""
  dict for {port setup} $setups {
    if {$setup >= $offset_setup_keep || ![dict exists $holds $port]} continue
    lappend offset_protected $port
    set free [expr {[dict get $holds $port] - $offset_hold_floor}]
    if {$room eq "" || $free < $room} {
      set room $free
      set binding "$port hold [format %.1f [dict get $holds $port]] ps"
    }
  }
  set lane_hold [worst_slack_of -from [get_cells $offset_sources] -to [get_cells $partition] -path_delay min -scenes FF]
  set lane_free [expr {$lane_hold - $offset_lane_allowance - $offset_hold_floor}]
  if {$room eq "" || $lane_free < $room} {
    set room $lane_free
    set binding "data from $offset_sources hold [format %.1f $lane_hold] ps"
  }
  set out_setup [worst_slack_of -from [get_cells $partition] -path_delay max -scenes SS]
  set late_room [expr {$out_setup - $offset_setup_floor}]
  lappend offset_lines [format "clock offset %s: pin %.1f ps at SS, %.1f ps at FF; room %.1f ps at FF (%s), %.1f ps at SS (outputs' setup %.1f ps); inputs kept from the hold pass: %s" \
    $pin $ss0 $ff0 $room $binding $late_room $out_setup [join $offset_protected {, }]]
  if {[llength $stages] < $offset_stages} {
    lappend offset_lines "clock offset $pin: a stage of the feed is no longer a BUFx12, offset left as it is"
  } else {
    # Rounds: each takes, among the stages not yet changed and the masters named, the change that sets the pin
    # latest at SS within both rooms. A weaker buffer at the pin gains about twice as much at SS as at FF.
    set changed {}
    while {1} {
      set ss_base [clock_arrival_ps $pin SS]
      set pick ""
      set pick_gain 0.5
      foreach stage $stages {
        set name [$stage getName]
        if {$name in $changed} continue
        foreach master $offset_masters {
          replace_cell $name [get_name [lindex [get_lib_cells */$master] 0]]
          set ss [clock_arrival_ps $pin SS]
          set ff [clock_arrival_ps $pin FF]
          if {$ff - $ff0 <= $room && $ss - $ss0 <= $late_room && $ss - $ss_base > $pick_gain} {
            set pick [list $name $master]
            set pick_gain [expr {$ss - $ss_base}]
          }
        }
        replace_cell $name [get_name [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]]
      }
      if {$pick eq ""} break
      lassign $pick name master
      replace_cell $name [get_name [lindex [get_lib_cells */$master] 0]]
      if {[feed_slew_violations $stages $pin]} {
        replace_cell $name [get_name [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]]
        lappend offset_lines "clock offset $pin: $name to $master left out, over the clock slew limit"
        break
      }
      lappend changed $name
      incr offset_changes
      lappend offset_lines [format "clock offset %s: %s BUFx12_ASAP7_75t_L to %s, %+.1f ps at SS" $pin $name $master $pick_gain]
    }
    lappend offset_lines [format "clock offset %s: %d stages resized, pin %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" $pin \
      $offset_changes [clock_arrival_ps $pin SS] [expr {[clock_arrival_ps $pin SS] - $ss0}] [clock_arrival_ps $pin FF] \
      [expr {[clock_arrival_ps $pin FF] - $ff0}]]
  }
  foreach line $offset_lines {
    utl::info FLW 141 $line
  }
  if {$offset_changes} {
    puts "after the clock offset\n[figure_lines [corner_figures]]"
  }
}

# The lanes' data into the partition whose hold at FF, with the offset as it now stands, is under
# offset_lane_allowance and offset_hold_floor. The base's offset is sized within that room, so on the base's
# top none is left; a revision keeps the base's clock tree and offset, and its own lanes can read tighter into
# the partition. Such an endpoint gets a hold delay cell at the partition's pin below, as the clock tree can't
# change there.
proc lane_hold_short {} {
  set short {}
  if {![info exists ::clock_offset_partition]} {
    return $short
  }
  set bar [expr {$::offset_lane_allowance + $::offset_hold_floor}]
  foreach path [find_timing_paths -from [get_cells $::offset_sources] -to [get_cells $::clock_offset_partition] \
                  -path_delay min -scenes FF -slack_max $bar -group_path_count 100000 -endpoint_path_count 1] {
    dict set short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $short
}
set lane_short [lane_hold_short]
if {[info exists clock_offset_partition]} {
  set line [format "lanes' data into %s: %d endpoints under %.1f ps of hold at FF" $clock_offset_partition \
    [dict size $lane_short] [expr {$offset_lane_allowance + $offset_hold_floor}]]
  if {[dict size $lane_short]} {
    append line [format ", the worst %.1f ps" [tcl::mathfunc::min {*}[dict values $lane_short]]]
  }
  lappend offset_lines $line
  utl::info FLW 143 $line
}

if {![violating $before] && !$markers && !$offset_changes && ![dict size $lane_short]} {
  file copy -force $database $results/5_4_fix.odb
  file mtime $results/5_4_fix.odb [clock seconds]
  set text [open $results/5_4_fix.corners.rpt w]
  puts $text "ECO database\n[figure_lines $before]\nno violation and no router marker: database passed on unchanged"
  close $text
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# cells and net pins before the edits; the clock offset's stages count with the masters that the ECO database
# gives them, so that their nets are routed again
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {[info exists changed]} {
  foreach name $changed {
    set inst [$block findInst $name]
    dict set placed $name [list BUFx12_ASAP7_75t_L [$inst getLocation]]
  }
}
set connected {}
foreach net [$block getNets] {
  dict set connected [$net getName] [net_pins $net]
}

# the clock tree stays as built, as in the ECO stage
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend frozen_nets $net
}
set frozen {}
foreach inst [$block getInsts] {
  set clock 0
  set data 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clock
    } else {
      incr data
    }
  }
  if {$clock && !$data && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}

remove_fillers
set_dont_use $place_dont_use
set_dont_use [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG*}]

# boxes of partitions and macros, in microns
set hard_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend hard_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc over_hard {x y} {
  foreach box $::hard_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

proc pin_xy {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# load pins over the slew limit at either corner, on signal nets
set slew_pins {}
foreach corner {SS FF} {
  set file [file tempfile name]
  close $file
  report_check_types -max_slew -violators -scenes $corner > $name
  set channel [open $name]
  set lines [split [read $channel] \n]
  close $channel
  file delete $name
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      utl::warn FLW 123 "slew violation at [lindex $line 0], not a cell's input: left to sign-off"
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    if {[get_full_name $pin] ni $slew_pins} {
      lappend slew_pins [get_full_name $pin]
    }
  }
}

set index 0
foreach name $slew_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set driver_cell ""
  if {$driver eq ""} {
    set driver [lindex [get_ports -quiet -of_objects $net] 0]
  } else {
    set driver_cell [[[[sta::sta_to_db_pin $driver] getInst] getMaster] getName]
  }
  lassign [pin_xy $driver] dx dy
  lassign [pin_xy $pin] lx ly
  set half [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2.0}]
  # half way along the horizontal-first L, else along the vertical-first one, else the straight midpoint
  set candidates {}
  foreach first {x y} {
    if {$first eq "x"} {
      set run [expr {abs($lx - $dx)}]
      if {$half <= $run} {
        lappend candidates [list [expr {$dx + ($lx > $dx ? $half : -$half)}] $dy]
      } else {
        lappend candidates [list $lx [expr {$dy + ($ly > $dy ? 1 : -1) * ($half - $run)}]]
      }
    } else {
      set run [expr {abs($ly - $dy)}]
      if {$half <= $run} {
        lappend candidates [list $dx [expr {$dy + ($ly > $dy ? $half : -$half)}]]
      } else {
        lappend candidates [list [expr {$dx + ($lx > $dx ? 1 : -1) * ($half - $run)}] $ly]
      }
    }
  }
  set location [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]
  foreach candidate $candidates {
    if {![over_hard {*}$candidate]} {
      set location $candidate
      break
    }
  }
  # the driver's own cell where it is a buffer
  set cell BUFx12f_ASAP7_75t_L
  if {[string match BUF* $driver_cell]} {
    set cell $driver_cell
  }
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  insert_buffer -buffer_cell [get_name $lib_cell] -load_pins $pin -location $location \
    -buffer_name fix_slew_$index -net_name fix_slew_net_$index
  utl::info FLW 124 [format "repeater fix_slew_%d (%s) at (%.1f, %.1f) for %s, driver at (%.1f, %.1f), load at (%.1f, %.1f)" \
    $index $cell {*}$location $name $dx $dy $lx $ly]
  incr index
}
set repeaters $index

# Setup and hold passes on extracted parasitics, with estimates for the nets that they change. On a database
# whose every net has wires, repair_timing builds a changed net's tree from the global router, which must
# then have run in the session (see eco/rev2/repair.tcl): a global route of every net serves the estimates.
est::set_parasitics_src placement
set figures [corner_figures]
lassign [dict get $figures SS] setup setup_ends
lassign [dict get $figures FF] - - hold hold_ends
set routed_for_estimates 0
proc route_for_estimates {} {
  if {$::routed_for_estimates || ![design_is_routed]} return
  set_routing_layers -signal M2-$::max_routing_layer -clock M4-$::max_routing_layer
  obstructions_to_blockages
  global_route -allow_congestion
  blockages_to_obstructions
  set ::routed_for_estimates 1
}
# Sizing and pin swaps alone, so that no net gains or loses a cell. The margin allows for estimates that read
# better than the extraction: with buffering and a margin of 5 ps, one upsized buffer's rerouted net took the
# top from -3.3 to -7.0 ps once extracted (run 233). A file named by FIX_SETTINGS may set setup_moves.
set setup_moves "sizeup,swap"
if {[info exists ::env(FIX_SETTINGS)]} {
  source $::env(FIX_SETTINGS)
}
if {$setup_ends} {
  route_for_estimates
  repair_timing -setup -setup_margin 20 -sequence $setup_moves -skip_buffer_removal -verbose
}
if {$hold_ends || [lindex [dict get $figures SS] 3]} {
  route_for_estimates
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  # the inputs that bound the clock offset take no hold delay, which would come off their setup
  set kept_nets {}
  foreach port $offset_protected {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scenes FF -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set sta_net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$sta_net eq ""} continue
        set net [sta::sta_to_db_net $sta_net]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend kept_nets $net
        }
      }
    }
  }
  repair_timing -hold -hold_margin 5 -verbose
  # Endpoints that the pass leaves below zero at FF (RSZ-0064: it left the hub's in_first pin at -0.2 ps with no
  # buffer, run 250) get a hold buffer at the pin where their setup at SS has room for it.
  set left_hold {}
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend left_hold [get_full_name [get_property $path endpoint]]
  }
  set index 0
  foreach name $left_hold {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net isDoNotTouch]} continue
    set setup [worst_slack_of -to $pin -path_delay max -scenes SS]
    if {$setup eq "" || $setup < 50} continue
    insert_buffer -buffer_cell [get_name [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]] -load_pins $pin \
      -location [pin_xy $pin] -buffer_name fix_hold_$index -net_name fix_hold_net_$index
    utl::info FLW 142 [format "hold buffer fix_hold_%d at %s, setup %.1f ps at SS before it" $index $name $setup]
    incr index
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
}

# Hold delay cells for the lanes' data found short above, each at the partition's pin: the smallest of the
# masters that lifts the endpoint's hold at FF to the bar, on estimates for the new nets, where the setup at SS
# has offset_setup_keep to spare before it.
set lane_hold_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set lane_buffers 0
if {[dict size $lane_short]} {
  set bar [expr {$offset_lane_allowance + $offset_hold_floor}]
  set lane_short [lane_hold_short]
  foreach name [lsort [dict keys $lane_short]] {
    set pin [get_pins $name]
    set setup [worst_slack_of -to $pin -path_delay max -scenes SS]
    if {$setup eq "" || $setup < $offset_setup_keep} {
      set line [format "lanes' data at %s: hold %.1f ps at FF, setup %s ps at SS, under %.1f: no hold delay" \
        $name [dict get $lane_short $name] $setup $offset_setup_keep]
      lappend offset_lines $line
      utl::warn FLW 144 $line
      continue
    }
    set buffer fix_lane_hold_$lane_buffers
    insert_buffer -buffer_cell [get_name [lindex [get_lib_cells */[lindex $lane_hold_masters 0]] 0]] \
      -load_pins $pin -location [pin_xy $pin] -buffer_name $buffer -net_name fix_lane_hold_net_$lane_buffers
    foreach master $lane_hold_masters {
      replace_cell $buffer [get_name [lindex [get_lib_cells */$master] 0]]
      set hold [worst_slack_of -to $pin -path_delay min -scenes FF]
      if {$hold >= $bar} break
    }
    set line [format "lanes' data at %s: %s (%s), hold %.1f to %.1f ps at FF, setup %.1f to %.1f ps at SS" $name \
      $buffer $master [dict get $lane_short $name] $hold $setup [worst_slack_of -to $pin -path_delay max -scenes SS]]
    lappend offset_lines $line
    utl::info FLW 145 $line
    incr lane_buffers
  }
}

# legalize only new and resized cells
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$legalizer_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match fix_slew_* $name]} continue
  lassign [$inst getLocation] x y
  utl::info FLW 125 [format "%s legalized at (%.1f, %.1f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::info FLW 126 "$added cells added, $resized resized"

# nets to route again: pins changed or moved, or named by a marker
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name $marker_nets {
  dict set touched $name [$block findNet $name]
}
utl::info FLW 127 "[dict size $touched] nets to route again, [llength $marker_nets] of them named by markers"
set text [open $results/5_4_fix.rerouted.txt w]
puts $text [join [dict keys $touched] \n]
close $text

# global route of those nets alone, every other signal net held as special, as in the ECO stage
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {![info exists routing_adjustment]} {
  set routing_adjustment 0.25
}
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[info exists capacity_layer_above]} {
  set_routing_layers -signal M2-$capacity_layer_above -clock M4-$capacity_layer_above
  set_global_routing_layer_adjustment $capacity_layer_above 1.0
}
# no M7 capacity from 1 um outside to 4 um inside each vertical edge of a partition
if {[info exists obstruction_as_blockage]} {
  foreach inst [$block getInsts] {
    if {![$inst isBlock] || [[$inst getMaster] getName] ni $partitions} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    foreach strip [list [list [expr {$x1 - 1.0}] $y1 [expr {$x1 + 4.0}] $y2] \
                        [list [expr {$x2 - 4.0}] $y1 [expr {$x2 + 1.0}] $y2]] {
      set_global_routing_region_adjustment $strip -layer M7 -adjustment 1.0
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  $net setSpecial
  lappend held $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
obstructions_to_blockages
global_route -congestion_report_file $results/5_4_fix.congestion.rpt -verbose
blockages_to_obstructions
foreach net $held {
  $net clearSpecial
}

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $results/5_4_fix.drc.rpt -droute_end_iter 64 -verbose 1
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  utl::error FLW 128 "[llength $open] nets left without wires after the detailed route, the first: [lindex $open 0]"
}

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $frozen {
  $inst setDoNotTouch 0
}
write_db $results/5_4_fix.odb

set left [llength [regexp -all -inline {violation type} [exec cat $results/5_4_fix.drc.rpt]]]
extract $results/5_4_fix.odb $results/5_4_fix.after.spef
set after [corner_figures]
set text [open $results/5_4_fix.corners.rpt w]
puts $text "ECO database\n[figure_lines $before]\n$markers router violations"
puts $text "after the fix\n[figure_lines $after]"
foreach line $offset_lines {
  puts $text $line
}
puts $text "$repeaters slew repeaters, $lane_buffers lane hold delay cells, $added cells added, $resized resized, [dict size $touched] nets routed again, $left router violations"
puts $text [format "run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $text
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $results/5_4_fix.paths.rpt
puts [exec cat $results/5_4_fix.corners.rpt]
if {$left > 0 || [violating $after]} {
  utl::warn FLW 129 "fixed database still violates: see 5_4_fix.corners.rpt"
}
