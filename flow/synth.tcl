# Synthesis

yosys -import

set top $::env(LEVEL)
set out $::env(SYNTH_DIR)
set period $::env(CORE_PERIOD)
file mkdir $out

# Read the kit cells and macros that the RTL instantiates
foreach lib [concat $::env(SYNTH_SEQ_LIB) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Elaborate
set slang_args [list --top $top --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, flat apart from macros and black boxes
synth -top $top -flatten -booth -noabc
opt -purge

# Registers as one bit each, named after the RTL register they hold
dfflegalize -cell {$_DFF_P_} 01
opt_clean
splitnets
yosys rename -wire -suffix _reg {t:$_DFF_P_}

# Flops to DFFHQNx1 only, so that each has a scan twin
set dff_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL* SDF* ICG*} {
  lappend dff_dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dff_dont_use
opt

# Logic against the slow corner
set constraints $out/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $::env(ABC_DRIVER)"
puts $stream "set_load $::env(ABC_LOAD)"
close $stream
set abc_args [list -D $period -constr $constraints]
foreach lib $::env(SYNTH_LIBS) {
  lappend abc_args -liberty $lib
}
foreach cell $::env(DONT_USE) {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
setundef -zero

# Constants, pass-throughs and clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# Reports and netlist
set stat_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_SEQ_LIB) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$stat_args
tee -q -o $out/synth_stat.json stat -json {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Black boxes keep their RTL defaults: drop the parameter values that the
# elaborator wrote on their instances
if {[llength $::env(SYNTH_BLACKBOXES)]} {
  set stream [open $out/1_synth.v]
  set netlist [read $stream]
  close $stream
  foreach module $::env(SYNTH_BLACKBOXES) {
    set pattern [string map [list MODULE $module] {\mMODULE #\(\n(?:    \.[^\n]*\n)*  \) }]
    regsub -all $pattern $netlist "$module " netlist
  }
  set stream [open $out/1_synth.v w]
  puts -nonewline $stream $netlist
  close $stream
}

# Check the netlist as written. The in-memory check reports ABC's renamed
# wires as undriven, though the netlist that it writes connects them.
design -reset
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_SEQ_LIB) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Black boxes take their ports from the RTL
foreach module $::env(SYNTH_BLACKBOXES) {
  read_slang --top $module --ignore-assertions {*}$::env(RTL_FILES)
  blackbox $module
}
read_verilog $out/1_synth.v
hierarchy -check -top $top
check -assert -mapped
