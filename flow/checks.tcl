# a constraint that warns (a name matching nothing, a delay on the wrong direction) stops the run
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA} $text]
  if {$warnings} {
    utl::error FLW 2 "$file: $warnings constraint warnings"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -loops -generated_clocks -multiple_clock
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} {
    utl::error FLW 3 "check_setup is not clean"
  }
}

# macros placed, fixed, on the row and site grid, inside the core, clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set errors 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 5 "$name is not fixed"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      utl::warn FLW 6 "$name is off the placement grid"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      utl::warn FLW 7 "$name lies outside the core"
      incr errors
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::warn FLW 8 "$name overlaps $other"
        incr errors
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$errors} {
    utl::error FLW 9 "$errors macro placement errors"
  }
}

# every supply pin on its net, and each net's grid connected to its pins; cells count only once legalized
proc check_supplies {{legal 0}} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        utl::warn FLW 10 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr errors
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      utl::warn FLW 11 "$net: $message"
      incr errors
    }
  }
  if {$errors} {
    utl::error FLW 12 "$errors supply errors"
  }
}
