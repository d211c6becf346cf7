# Timing of the routed level

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_2_route.odb
read_timing {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics

# Time the routed wires as extracted. Repair happens at global route, and
# nothing here adds, moves or resizes a cell: a routed level takes only the
# Vt swaps of the next stage, which keep every wire. The full reroute after
# repair that this stage ran until run r15 cost 147 ps of hold and gave two
# clock nets 100 and 175 ps.
estimate_parasitics -placement
read_routed_parasitics {ss ff} $::env(BUILD_DIR)/5_3_repair.spef

# Pick the port budgets' reference register again with the wires in place
read_constraints
set_propagated_clock [all_clocks]

report_to 5_3_routed.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew -digits 1
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}

check_wires
save 5_3_repair
