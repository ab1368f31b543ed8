set flowcheck_cases 1
source tests/flowcheck/flowcheck.tcl

read_timing SS
read_db $::env(DATABASE)
read_constraints $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set missed 0

# each case spoils one input, runs one check, expects it to fail and puts the input back
proc expect_error {name command} {
  if {[catch {uplevel #0 $command}]} {
    puts "case $name: fails as expected"
  } else {
    puts "case $name: NOT DETECTED"
    incr ::missed
  }
}

proc expect_failure {name check command} {
  array unset ::failures
  set ::failures($check) 0
  uplevel #0 $command
  if {$::failures($check)} {
    puts "case $name: fails as expected"
  } else {
    puts "case $name: NOT DETECTED"
    incr ::missed
  }
}

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

set scratch $results/flowcheck_cases
file mkdir $scratch

# a constraint on a port that does not exist
set file [open $sdc]
set text [read $file]
close $file
set file [open $scratch/unmatched.sdc w]
puts $file $text
puts $file "set_input_delay -clock clk -max 100 \[get_ports no_such_port\]"
close $file
expect_error "constraint naming nothing" {read_constraints $scratch/unmatched.sdc}

# a register that no clock reaches
set flop [first_inst SDFH*]
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
expect_error "unconstrained endpoint" {check_constrained}
$clock_pin connect $clock_net

# macros off the grid and on top of each other
set sram [first_inst fakeram_256x64]
set origin [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setLocation [expr {[lindex $origin 0] + 10}] [lindex $origin 1]
$sram setPlacementStatus FIRM
expect_error "macro off the grid" {check_macros}
set other ""
foreach inst [$block getInsts] {
  if {[$inst isBlock] && $inst ne $sram} {
    set other $inst
    break
  }
}
$sram setPlacementStatus PLACED
$sram setLocation {*}[$other getLocation]
$sram setPlacementStatus FIRM
expect_error "macros overlapping" {check_macros}
$sram setPlacementStatus PLACED
$sram setLocation {*}$origin
$sram setPlacementStatus FIRM

# a cell whose supply pin is open
set cell [first_inst NAND2x1*]
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_error "unconnected supply" {check_supplies}
$supply connect $supply_net

# utilization over a lower bar
set saved_target $target
dict set target utilization 0.30
expect_failure "utilization over the bar" utilization {check_utilization}
set target $saved_target

# a cell in a macro's halo
set cell [first_inst NAND2x1*]
set cell_origin [$cell getLocation]
set sram_box [$sram getBBox]
$cell setLocation [expr {[$sram_box xMin] - [dbu 1.0]}] [$sram_box yMin]
expect_failure "cell in a macro halo" keepouts {check_keepouts}
$cell setLocation {*}$cell_origin

# a pin on the wrong edge
set bterm [lindex [$block getBTerms] 0]
while {[$bterm getSigType] in {POWER GROUND}} {
  set bterm [lindex [$block getBTerms] [incr index]]
}
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set die [$block getDieArea]
place_port [$bterm getName] M5 top [$pin_box xCenter]
expect_failure "pin on the wrong edge" pins {check_pins}
place_port [$bterm getName] M5 bottom [$pin_box xCenter]

# an SRAM whose pins face away
set orient [$sram getOrient]
$sram setPlacementStatus PLACED
$sram setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
expect_failure "SRAM pins facing away" macros {check_macro_orientation}
$sram setOrient $orient
$sram setLocation {*}$origin
$sram setPlacementStatus FIRM

# a broken chain
set flop [first_inst SDFH*]
set scan_input [$flop findITerm SI]
set chain_net [$scan_input getNet]
$scan_input disconnect
expect_failure "broken scan chain" chains {check_chains}
$scan_input connect $chain_net

# routing above the limit
set saved_layer $max_routing_layer
set max_routing_layer M7
expect_failure "routing layer over the limit" layers {check_routing_layer}
set max_routing_layer $saved_layer

# and the restored design passes again
foreach {check figure} [run_checks] {
  if {$::failures($check)} {
    puts "case restore: $check still fails"
    incr missed
  }
}
if {$missed} {
  utl::error FLW 80 "$missed bad inputs passed a check"
}
