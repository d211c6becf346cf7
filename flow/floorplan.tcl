# Floorplan outline

source flow/common.tcl

# Netlist and constraints
read_physical
read_timing {ss ff}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(LEVEL)
apply_dont_use
read_constraints
check_constraints

# Outline from the committed settings
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Size of the design as synthesized
report_to 2_1_outline.txt {
  report_design_area
  puts "die [format %.3f $die_width] x [format %.3f $die_height] um, core margins $core_margin_x and $core_margin_y um"
}

save 2_1_outline
