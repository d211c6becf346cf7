# Global placement

source flow/common.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb
read_timing {ss ff}
apply_dont_use
read_constraints
check_constraints
set_parasitics

# Timing- and routability-driven, around the fixed macros and pins. Placed
# for timing alone, the slice's middle band between the SRAM pairs routed
# with detours of up to ten times a net's span.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

save 3_1_global

# Setup is worst at SS and hold at FF, so the worst of both corners reads each
report_to 3_1_global.txt {
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
