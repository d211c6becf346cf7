# South pin fit

source flow/top_common.tcl
source flow/top_pins.tcl
read_physical

# Read the netlist, or before synthesis build an empty top with only its ports
set south [read_pin_order $::env(PIN_ORDER) south]
set north [read_pin_order $::env(PIN_ORDER) north]
if {[file exists $::env(TOP_NETLIST)]} {
  read_verilog $::env(TOP_NETLIST)
} else {
  puts "No netlist yet, the spine takes its width from its wires"
  set widths [dict create]
  foreach name [concat $south $north] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($bit + 1, $width)}]
    } else {
      dict set widths $name 0
    }
  }
  set declarations {}
  dict for {name width} $widths {
    lappend declarations [expr {$width > 0 ? "input \[[expr {$width - 1}]:0\] $name" : "input $name"}]
  }
  set handle [open $::env(BUILD_DIR)/pin_fit.v w]
  puts $handle "module jasper_rop ([join [dict keys $widths] {, }]);"
  puts $handle "  [join $declarations ";\n  "];"
  puts $handle "endmodule"
  close $handle
  read_verilog $::env(BUILD_DIR)/pin_fit.v
}
link_design jasper_rop
set block [ord::get_db_block]
set geometry [top_geometry]
lassign [match_ports $south $north] south north
puts "Ports: [llength $south] south, [llength $north] north"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [dict get $geometry die_width] [dict get $geometry die_height]] \
  -core_area [dict get $geometry core]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Count tracks and place the south edge
set x0 [dict get $geometry spine_x0]
set x1 [dict get $geometry spine_x1]
set core_x0 [lindex [dict get $geometry core] 0]
set report [open $::env(REPORT_DIR)/pin_fit.txt w]
puts $report [format "Die %.3f x %.3f um, spine %.3f to %.3f um (%.3f um wide)" \
  [dict get $geometry die_width] [dict get $geometry die_height] $x0 $x1 [dict get $geometry spine_width]]
puts $report [format "%-6s %8s %8s %8s %10s" Layer Tracks Free Slots "Pitch um"]
set keepouts [planned_keepouts $x0 $x1 $core_x0]
set slots [edge_slots $x0 $x1 $keepouts $report]
puts $report [format "South pins %d on %d slots (%.1f%%)" [llength $south] [llength $slots] \
  [expr {100.0 * [llength $south] / max(1, [llength $slots])}]]
close $report

if {[catch {place_edge_pins south $south $slots} message]} {
  puts "Error: $message"
  exit 1
}
set errors [check_edge_pins south $south $x0 $x1 $keepouts]

# Count the layers the pins took
set used [dict create]
foreach name $south {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  dict incr used [[$box getTechLayer] getName]
}
set report [open $::env(REPORT_DIR)/pin_fit.txt a]
dict for {layer count} $used {
  puts $report "Pins on $layer: $count"
}
puts $report "Placement errors: $errors"
close $report

save pin_fit
if {$errors > 0} {
  puts "Error: $errors pin placement errors"
  exit 1
}
puts "Pin fit: [llength $south] south pins placed on [llength $slots] slots"
