# Timing repair on the clock tree

source flow/common.tcl

# Read the tree with the constraints of a built tree, so that the port
# budgets count from the registers' mean clock arrival. The slice reads the
# tree after its scan chains were stitched again along the leaves.
set tree_source 4_1_tree
if {[info exists ::env(TREE_SOURCE)]} {
  set tree_source $::env(TREE_SOURCE)
}
read_db $::env(BUILD_DIR)/$tree_source.odb
read_timing {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# At the top, balance the register tree to the slices' registers
if {[info exists ::env(SLICE_LATENCY_SS)]} {
  set block [ord::get_db_block]
  set clock_vt [lindex [split $::env(TAP_CELL) _] end]
  source flow/top_tree_balance.tcl
}

# Read the constraints again with the wires in place. The port budgets count
# from the register nearest the mean clock arrival, which the first reading
# picks without wires; sign-off picks it with them, and at the top the two
# were 22 ps apart at FF (runs/r28).
read_constraints
set_propagated_clock [all_clocks]

# Repair setup at SS and hold at both corners in the functional mode, with
# margin for the flat timing of the top and for routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Free the kit's delay cells for hold repair, which the platform's *xp*
# pattern bars; buffers alone take several cells for each miss
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save 4_2_func

report_to 4_cts_timing.txt {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}
