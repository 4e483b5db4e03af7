# Synthesis

yosys -import
source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set top $::env(LEVEL)
set build $::env(BUILD_DIR)

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# Elaborate
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --threads $::env(THREADS) --top $top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc

# Drop the parameters that elaboration leaves on hardened blocks, which take none
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump $top/t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name $top/t:$module
  }
}

# Generic synthesis, no adder cells and no early ABC
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# Gate wide enable registers
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Map flops in the first flavour
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay across all flavours, restructuring twice for depth
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $driver_cell"
# Load every mapped output with about four buffer inputs
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;topo;stime,-c;upsize,-c;dnsize,-c"
abc -D $clock_period_ps -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Mark synchronizer stages, which scan insertion leaves plain
set flops [tee -q -s result.string select -list $top/t:DFF* $top/a:src=*/dpc_sync.sv* $top/a:src=*/dpc_reset_sync.sv* %u %i]
yosys cd $top
foreach flop [split [string trim $flops] "\n"] {
  set name [lindex [split $flop /] end]
  yosys rename $name [regsub {\$_.*$} $name {}]_synchronizer
}
yosys cd

# Report and write
tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
