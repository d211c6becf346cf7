# Vt swaps on the routed level

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_3_repair.odb
read_timing {ss ff}
read_hold_vt {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement

# Win back the setup that the step from global routes to extracted wires
# costs by Vt swaps, and the hold that it costs by slowing cells a Vt step. A
# swapped cell keeps its footprint and pin shapes, so every route stays valid.
read_routed_parasitics {ss ff} $::env(BUILD_DIR)/5_3_repair.spef
setup_vt_swap_rounds $::env(BUILD_DIR)/5_4 5 4
hold_vt_swap_rounds $::env(BUILD_DIR)/5_4 20 5 3
report_to 5_4_swapped.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}
check_wires
save 5_4_swap
