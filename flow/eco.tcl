set start [clock seconds]
set database $::env(RESULTS_DIR)/5_2_route.odb
source flow/eco_load.tcl

# routing and figures in sessions of their own
proc route_apart {step input output} {
  exec env STEP=$step DATABASE=$input OUTPUT=$output openroad -no_init -exit flow/eco_route.tcl \
    > $::results/5_3_eco.$step.log 2>@1
}

proc apart_figures {database spef} {
  exec env DATABASE=$database SPEF=$spef openroad -no_init -exit flow/extract.tcl > $spef.log 2>@1
  set file $::results/5_3_eco.figures
  exec env DATABASE=$database SPEF=$spef FIGURES=$file PATHS=$::results/5_3_eco.paths.rpt \
    openroad -no_init -exit flow/eco_figures.tcl > $file.log 2>@1
  set channel [open $file]
  set figures [read $channel]
  close $channel
  return $figures
}

extract $results/5_2_route.odb $results/5_3_eco.before.spef
set before [corner_figures]
puts [figure_lines $before]

# a clean database passes on byte for byte, so that the later stages see the same content
if {![violating $before]} {
  file copy -force $results/5_2_route.odb $results/5_3_eco.odb
  file mtime $results/5_3_eco.odb [clock seconds]
  set text [open $results/5_3_eco.corners.rpt w]
  puts $text "routed\n[figure_lines $before]\nno violation at either corner: database passed on unchanged"
  close $text
  exit
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Nets that the repair touches are timed on estimates until the next extraction, which read up to 30 ps
# slower on the hub's long nets, so a second round repairs on the new extraction.
if {![info exists eco_rounds]} {
  set eco_rounds 2
}
set rounds {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # The clock tree stays as built: port budgets count from its mean arrival. Its nets and buffers are not
  # touched, and registers and clock gates keep their size, so that no clock net needs a new route.
  set block [ord::get_db_block]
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

  # cells and net pins before repair
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set connected {}
  foreach net [$block getNets] {
    dict set connected [$net getName] [net_pins $net]
  }

  remove_fillers
  set_dont_use $place_dont_use
  set_dont_use [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG*}]

  # The repair runs on extracted parasitics, with Steiner estimates for the nets it changes. The global
  # routes that the router rebuilds from a routed database's guides miss pins: repair on them stopped with
  # RSZ-0074 (a tree from the global route that reached fewer pins than the net has) or GRT-0703.
  # A touched net loses its extracted value: upsizing on the hub's long nets then reads up to 25 ps better
  # than it extracts, and a larger setup margin only made it worse.
  est::set_parasitics_src placement
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  # No buffer is removed: on the routed hub (run 167) the removal of one before output3084 left a 600 ps slew
  # and -40.3 ps once extracted, against +7.2 ps with buffers kept (run 168).
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 5 -verbose

  # hold endpoints that repair_timing leaves get a delay cell of their own
  set hold_cell [get_name [lindex [get_lib_cells */HB2xp67_ASAP7_75t_L] 0]]
  set index 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
    incr index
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
  utl::info FLW 84 "$added cells added, $resized resized"
  # a round that finds nothing to change ends the repair
  if {$round > 1 && !$added && !$resized} {
    break
  }

  # new routes only for nets whose pins changed or moved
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
  utl::info FLW 85 "[dict size $touched] nets to reroute"
  set text [open $results/5_3_eco.rerouted.txt w]
  puts $text [join [dict keys $touched] \n]
  close $text

  # Only the touched nets get new global routes. Every other signal net is held as special meanwhile, so the
  # router keeps its guides and counts its wires as blockages. The incremental global route (-start_incremental
  # and -end_incremental) rerouted none of the new nets, and the detailed router left those 203 nets open.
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
  global_route -congestion_report_file $results/5_3_eco.congestion.rpt
  blockages_to_obstructions
  foreach net $held {
    $net clearSpecial
  }

  # the detailed router stops at the top routing layer, whatever layer the global route was given above it
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $results/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]

  # The detailed router can stop on DRT-1231 (a pin with no access point) at a pin of a net that the repair
  # did not touch, far from any new cell (the lane's times3_e4[396]_reg/D, run 085). Rerouting that cell's
  # nets only moved the stop to another scan pin three times, and every net routed again in this session kept
  # 93 markers that 60 passes did not touch (lane run 088, hub run 097). The repaired placement is then routed
  # again whole, global and detailed route each in a session of its own as in the route stages, and the
  # rounds end there, since this session no longer holds the routed database.
  set apart 0
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins]} {
      error $message
    }
    utl::info FLW 88 "detailed route stopped on [lindex $pins 1]: the placement is routed again whole"
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach net $frozen_nets {
      $net setDoNotTouch 0
    }
    foreach inst $frozen {
      $inst setDoNotTouch 0
    }
    write_db $results/5_3_eco.placed.odb
    route_apart global $results/5_3_eco.placed.odb $results/5_3_eco.global.odb
    route_apart detail $results/5_3_eco.global.odb $results/5_3_eco.odb
    set apart 1
  }
  set markers [llength [regexp -all -inline {violation type} [exec cat $results/5_3_eco.drc.rpt]]]
  if {$apart} {
    set figures [apart_figures $results/5_3_eco.odb $results/5_3_eco.after.spef]
    lappend rounds [list $added $resized [dict size $touched] $markers [dict get $figures corners]]
    if {[dict get $figures open]} {
      utl::error FLW 87 "[dict get $figures open] nets left without wires after the detailed route"
    }
    break
  }
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 87 "[llength $open] nets left without wires after the detailed route, the first: [lindex $open 0]"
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
  write_db $results/5_3_eco.odb

  extract $results/5_3_eco.odb $results/5_3_eco.after.spef
  set after [corner_figures]
  lappend rounds [list $added $resized [dict size $touched] $markers $after]
  if {!$markers && ![violating $after]} {
    break
  }
}

set text [open $results/5_3_eco.corners.rpt w]
puts $text "routed\n[figure_lines $before]"
set round 0
foreach figures $rounds {
  lassign $figures added resized rerouted markers after
  puts $text "after repair round [incr round]\n[figure_lines $after]"
  puts $text "$added cells added, $resized resized, $rerouted nets rerouted, $markers router violations"
}
puts $text [format "run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $text
if {!$apart} {
  report_checks -path_delay min_max -group_path_count 5 -digits 1 > $results/5_3_eco.paths.rpt
}
puts [exec cat $results/5_3_eco.corners.rpt]
if {$markers > 0 || [violating [lindex $rounds end end]]} {
  utl::warn FLW 82 "repaired database still violates: see 5_3_eco.corners.rpt"
}
