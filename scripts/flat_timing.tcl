# Flat timing of the whole hierarchy

# Run in sta with FLAT_CORNER (ss or ff), FLAT_MODE (func or shift),
# FLAT_LIBS (that corner's Liberty), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF and FLAT_REPORT.
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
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
