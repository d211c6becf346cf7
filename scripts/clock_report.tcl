# Clock skew and insertion delay of one level

# Run in sta with CLOCK_LEVEL, CLOCK_CORNER (ss, tt or ff), CLOCK_LIBS,
# CLOCK_NETLIST, CLOCK_SPEF, CLOCK_SDC and CLOCK_REPORT.
foreach name {CLOCK_LEVEL CLOCK_CORNER CLOCK_LIBS CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 1
  }
}
foreach name {CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC} {
  if {![file readable $::env($name)]} {
    puts "CLOCK REPORT FAIL: $::env($name) is missing"
    exit 1
  }
}
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

# Read the level as routed
puts "clock report: reading $level at $corner"
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $level
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay from the clock port to every register and macro clock pin
set clock_port [get_ports -quiet clk_core]
if {![llength $clock_port]} {
  puts "CLOCK REPORT FAIL: no clk_core port in $level"
  exit 1
}
set sinks {}
set partitions {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "rop_slice"} {
    lappend partitions [list [get_full_name $pin] $arrival]
  } else {
    lappend sinks [list [get_full_name $pin] $arrival]
  }
}

# A slice's clock pin leads to its own tree, whose mean register arrival at
# this corner comes with its timing view
if {[llength $partitions]} {
  if {![info exists ::env(CLOCK_SLICE_LATENCY)] || ![file readable $::env(CLOCK_SLICE_LATENCY)]} {
    puts "CLOCK REPORT FAIL: slice clock pins found, and no CLOCK_SLICE_LATENCY file"
    exit 1
  }
  set stream [open $::env(CLOCK_SLICE_LATENCY)]
  set slice_latency [string trim [read $stream]]
  close $stream
  if {![string is double -strict $slice_latency]} {
    puts "CLOCK REPORT FAIL: cannot read the slice latency in $::env(CLOCK_SLICE_LATENCY)"
    exit 1
  }
}
if {[llength $sinks] < 2} {
  puts "CLOCK REPORT FAIL: [llength $sinks] clock pins with an arrival in $level"
  exit 1
}
set sorted [lsort -real -index 1 $sinks]
set arrivals [lmap sink $sorted {lindex $sink 1}]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# Skew between launching and capturing registers, as the timer sees it
with_output_to_variable setup_skew { report_clock_skew -setup -digits 1 }
with_output_to_variable hold_skew { report_clock_skew -hold -digits 1 }
proc skew_of {text} {
  if {![regexp -line {^\s*([-0-9.]+)\s+(setup|hold) skew} $text -> value]} {
    puts "CLOCK REPORT FAIL: cannot read the skew report"
    puts $text
    exit 1
  }
  return $value
}
set setup_value [skew_of $setup_skew]
set hold_value [skew_of $hold_skew]

# Write the report
set out [open $::env(CLOCK_REPORT) w]
puts $out "clock report of $level, corner $corner"
puts $out [format "clock pins: %d" [llength $sinks]]
puts $out [format "insertion delay: min %.1f ps, mean %.1f ps, median %.1f ps, max %.1f ps, spread %.1f ps" \
  $earliest $mean $median $latest [expr {$latest - $earliest}]]
puts $out [format "skew between related registers, uncertainty and CRPR included: setup %.1f ps, hold %.1f ps" $setup_value $hold_value]
foreach partition $partitions {
  lassign $partition name arrival
  puts $out [format "slice clock pin %s at %.1f ps, its registers at a mean of %.1f ps" $name $arrival [expr {$arrival + $slice_latency}]]
}
puts $out "earliest clock pins:"
foreach sink [lrange $sorted 0 4] {
  puts $out [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
}
puts $out "latest clock pins:"
foreach sink [lrange $sorted end-4 end] {
  puts $out [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
}
puts $out $setup_skew
puts $out $hold_skew
close $out
puts [format "clock report of %s at %s: insertion %.1f to %.1f ps (mean %.1f), skew setup %.1f ps, hold %.1f ps" \
  $level $corner $earliest $latest $mean $setup_value $hold_value]
puts "CLOCK REPORT DONE"
exit 0
