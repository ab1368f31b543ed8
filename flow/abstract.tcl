source flow/common.tcl
source flow/pins.tcl

set corner $::env(CORNER)
set views $results/views
file mkdir $views
read_timing $corner
read_db $results/6_final.odb
set ::ideal_port_drive 1
set ::clock_tree_built 1
read_constraints $sdc
read_spef $views/$level.spef

# the top adds its own insertion delay
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# setup and hold arcs on the data pin's slew, with the derates
# write_timing_model leaves out the SDC's derates and times every input at a sharp edge. Its setup and hold arcs
# carry the inside data path and clock insertion, which the top can't derate and would time at no slew, so they
# are timed again here at each slew up to the kit's 320 ps limit and replaced by tables on the data pin's slew.
set slews {0 80 160 320}
set data_inputs [all_inputs -no_clocks]

proc input_arrival {pin rf side} {
  set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
  set arrival ""
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# The input delays have reference pins, so reconvergence credit is turned off: every end from a port then sees
# the same launch, and the worst slack is the largest margin, as write_timing_model takes it.
proc check_margins {ports} {
  set margins {}
  foreach port $ports {
    set pin [sta::get_port_pin_error pin $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end is_unconstrained]} continue
        set side [$end min_max]
        set delay [expr {[$end data_arrival_time] - [input_arrival $pin $rf $side]}]
        set latency [$end target_clk_delay]
        set margin [expr {($side eq "max" ? $delay - $latency : $latency - $delay) + [$end margin]}]
        set key [list [get_full_name $port] [dict get {max setup min hold} $side] $rf]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

set crpr [sta::crpr_enabled]
sta::set_crpr_enabled 0
set margins {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  lappend margins [check_margins $data_inputs]
}
sta::set_crpr_enabled $crpr

set slewed {}
foreach port $data_inputs {
  dict set slewed [get_full_name $port] 1
}
set file [open $views/${level}_$corner.lib]
set lines [split [read $file] \n]
close $file
set index [join $slews ", "]
set table ""
set patched {}
foreach line $lines {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_} $line -> check]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf] && $check ne ""} {
    set table [list $name $check $rf]
    foreach pass $margins {
      if {![dict exists $pass $table]} {
        set table ""
      }
    }
    if {$table ne ""} {
      set line "$indent${rf}_constraint(check_slew) \{"
    }
  } elseif {[regexp {^(\s*)values\(} $line -> indent] && $table ne ""} {
    lappend patched "${indent}index_1(\"$index\");"
    set values [lmap pass $margins {format %.5f [expr {[dict get $pass $table] * 1e12}]}]
    set line "${indent}values(\"[join $values {, }]\");"
    set table ""
  }
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend patched "  lu_table_template(check_slew) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"$index\");" "  \}"
  }
  lappend patched $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $slewed $name]} {
    lappend patched "${indent}max_transition : [lindex $slews end];"
  }
}
set file [open $views/${level}_$corner.lib w]
puts -nonewline $file [join $patched \n]
close $file

# The top's IR solver draws a partition's current at the middle of each supply pin shape, so a pin that is a
# whole strap sends all of that strap's current through the one or two stacks nearest its middle. The abstract
# gives each strap as pins at least 12 um long, 0.1 um apart, which spreads the current over every stack that
# the top drops onto the strap. Each pin holds at least one whole crossing of the top's M9 straps, which repeat
# every 10 um for each rail and are 1.6 um wide. The odb and the GDS keep the straps whole.
proc split_supply_pins {length gap} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      odb::dbBPin_destroy $bpin
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set span [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set count [expr {max(1, $span / $length)}]
        for {set index 0} {$index < $count} {incr index} {
          set start [expr {$index * $span / $count + ($index ? $gap / 2 : 0)}]
          set end [expr {($index + 1) * $span / $count - ($index < $count - 1 ? $gap / 2 : 0)}]
          set piece [odb::dbBPin_create $bterm]
          if {$horizontal} {
            odb::dbBox_create $piece $layer [expr {$x0 + $start}] $y0 [expr {$x0 + $end}] $y1
          } else {
            odb::dbBox_create $piece $layer $x0 [expr {$y0 + $start}] $x1 [expr {$y0 + $end}]
          }
          $piece setPlacementStatus FIRM
        }
      }
    }
  }
}

if {$corner eq "SS"} {
  split_supply_pins [dbu 12] [dbu 0.1]
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# outputs tied inside the partition: the view has no arc for them, so the top holds them by case analysis
if {$corner eq "SS"} {
  set constants {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match TIEHI* $master] || [string match TIELO* $master]} {
        lappend constants [$bterm getName] [string match TIEHI* $master]
        break
      }
      if {![regexp {^BUF} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  set file [open $views/$level.constants w]
  puts $file $constants
  close $file
}
