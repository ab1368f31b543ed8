yosys -import
source flow/platform.tcl

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set period $::env(CLOCK_PERIOD)

# libraries: cells at SS, macros as black boxes
set cell_libs [cell_libraries SS]
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name {fakeram_256x64 fakeram7_128x64} {
  read_liberty -overwrite -setattr liberty_cell -lib [lindex [macro_files $name] 1]
}

# elaboration
set slang_args [list --top $level --ignore-assertions --threads $::env(THREADS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# a hardened partition is instantiated without parameters, as its abstract has none
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -flatten -noabc -extra-map $lcu_map
chformal -remove
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# mapping
# no adder map: yosys's full and half adders (FAx1, HAxp5) are slow at this period, so adders stay as
# Kogge-Stone carry logic for abc to map for delay
set dont_use_args {}
foreach pattern $::dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $cell_libs end] {*}$dont_use_args
opt
setundef -zero

# abc sees a small driver and four small inputs on every output
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
# delay-oriented mapping with buffering and sizing
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::tie_high -locell {*}$::tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
check -assert -mapped
tee -o $results/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $results/1_synth.v
