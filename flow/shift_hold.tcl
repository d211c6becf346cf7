# Hold repair in scan shift

source flow/common.tcl

# The functional constraints hold scan enable low, so the chains' hold is
# repaired here against the shift constraints
read_db $::env(BUILD_DIR)/4_2_func.odb
read_timing {ss ff}
apply_dont_use
set ::clock_tree_built 1
set ::env(SDC) $::env(SHIFT_SDC)
read_constraints
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pick the port budgets' reference register again with the wires in place
read_constraints
set_propagated_clock [all_clocks]

# Free the kit's delay cells for hold repair, which the platform's *xp*
# pattern bars; buffers alone take several cells for each miss
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save 4_cts

report_to 4_cts_shift.txt {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}
