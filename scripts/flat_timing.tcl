# Flat timing of the whole hierarchy

# Run in sta with FLAT_CORNER (ss or ff), FLAT_MODE (func or shift),
# FLAT_LIBS (that corner's Liberty), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF, FLAT_STITCHED_SPEF (from
# scripts/stitch_spef.py) and FLAT_REPORT.
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_STITCHED_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_STITCHED_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FLAT TIMING FAIL: $::env($name) is missing"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Read the cells, both netlists and each level's parasitics
puts "flat timing: reading Liberty of the $corner corner"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
puts "flat timing: reading $::env(FLAT_SLICE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design jasper_rop

set slices [get_cells -filter "ref_name == rop_slice" *]
if {[llength $slices] != 4} {
  puts "FLAT TIMING FAIL: [llength $slices] rop_slice instances found, 4 expected"
  exit 1
}
puts "flat timing: reading parasitics"
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Replace each net that crosses into a slice with its whole network. Read
# per level alone, the timer took the top's part of such a net and dropped
# the slice's: a slice output's inverter read 36.0 ps for 71.6 ps, and one
# hold path -63.2 ps for -4.6 ps (runs/r29).
read_spef $::env(FLAT_STITCHED_SPEF)

# Check that the timer took the stitched network: the load of the driver of
# u_slice0/evict_data[0] must hold the wire of both levels that the stitched
# file gives for its net. The path is read before the constraints, since in
# the shift mode the scan enable leaves the capturing D pin untimed.
set crossing_net [get_nets -of_objects [get_pins {u_slice0/evict_data[0]}]]
set crossing_driver {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet {u_slice0/evict_data[0]}]] {
  if {[get_property $pin direction] eq "output"} {
    lappend crossing_driver $pin
  }
}
if {[llength $crossing_net] != 1 || [llength $crossing_driver] != 1} {
  puts "FLAT TIMING FAIL: no single net and driver on u_slice0/evict_data\[0\] to check the stitched parasitics on"
  exit 1
}
set stream [open $::env(FLAT_STITCHED_SPEF)]
set stitched [read $stream]
close $stream
set spef_name [string map {[ \\[ ] \\]} [get_full_name $crossing_net]]
if {![regexp -line "^\\*D_NET [string map {\\ \\\\ [ \\[ ] \\]} $spef_name] (\\S+)\$" $stitched -> stitched_total]} {
  puts "FLAT TIMING FAIL: the net $spef_name is not in $::env(FLAT_STITCHED_SPEF)"
  exit 1
}
set stitched_wire [expr {$stitched_total * 1000.0}]
with_output_to_variable crossing_path {
  report_checks -unconstrained -path_delay max -through [get_pins {u_slice0/evict_data[0]}] -fields cap -digits 3
}
set driver_name [string map {\\ {}} [get_full_name $crossing_driver]]
set crossing_load ""
foreach line [split $crossing_path "\n"] {
  if {[regexp {^\s*([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)} $line -> cap pin] && $pin eq $driver_name} {
    set crossing_load $cap
  }
}
if {$crossing_load eq "" || $crossing_load < 0.95 * $stitched_wire} {
  puts "FLAT TIMING FAIL: $driver_name drives '$crossing_load' fF, the stitched net has [format %.3f $stitched_wire] fF of wire"
  exit 1
}
puts [format "flat timing: %s drives %.3f fF, %.3f fF of it wire of both levels" $driver_name $crossing_load $stitched_wire]

# The top's constraints, with the built tree; the slices' SRAMs get the
# same typical-view derate as the top's
set ::clock_tree_built 1
read_sdc constraints/jasper_rop.$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# Count the drivers that no SPEF annotates. An input port that reaches no
# pin (the reserved quad bits) has no wire to annotate and is listed apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FLAT TIMING FAIL: cannot read the parasitic annotation report"
  puts $annotation
  exit 1
}
set unannotated {}
set unused_ports {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength [get_ports -quiet $name]] && ([llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0)} {
    lappend unused_ports $name
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + [llength $unused_ports] != $listed} {
  puts "FLAT TIMING FAIL: $listed unannotated drivers reported, [expr {[llength $unannotated] + [llength $unused_ports]}] read"
  exit 1
}
puts "flat timing: [llength $unused_ports] input ports reach no pin, [llength $unannotated] drivers without parasitics"

# Port budgets count from the mean clock arrival of the top's own
# registers, and the top's sign-off times the port paths against it. In one
# flat netlist that mean takes in every slice register as well, so here
# register-to-register paths are judged and port paths are only listed.
proc worst_between {side from to} {
  set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "FLAT TIMING FAIL: no $side path found between registers"
    exit 1
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set setup [worst_between max $launch $capture]
set hold [worst_between min $launch $capture]
set port_setup [worst_slack -max]
set port_hold [worst_slack -min]
set report $::env(FLAT_REPORT)
set out [open $report w]
puts $out "flat timing, mode $mode, corner $corner"
puts $out [format "between registers: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
puts $out [format "all paths, ports counted from the mean of every register: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $port_setup [total_negative_slack -max] $port_hold [total_negative_slack -min]]
puts $out "unannotated drivers: [llength $unannotated] [lrange $unannotated 0 19]"
puts $out "input ports that reach no pin: [llength $unused_ports]"
with_output_to_variable paths {
  report_checks -path_delay max -from $::launch -to $::capture -group_path_count 5 -digits 1
  report_checks -path_delay min -from $::launch -to $::capture -group_path_count 5 -digits 1
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
puts $out $paths
close $out
if {![string match "*Startpoint*" $paths]} {
  puts "FLAT TIMING FAIL: the path report is empty"
  exit 1
}

# Setup is judged at SS, hold at SS and FF
set failures {}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] drivers without parasitics"
}
if {$corner eq "ss" && $setup < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold]
}
puts [format "flat timing, mode %s, corner %s: setup WNS %.1f ps, hold WNS %.1f ps, report in %s" $mode $corner $setup $hold $report]
if {[llength $failures]} {
  puts "FLAT TIMING FAIL: [join $failures {, }]"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
