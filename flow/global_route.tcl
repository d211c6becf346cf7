# Global route

source flow/common.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
read_timing {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_parasitics

# Keep a quarter of each layer's tracks for the detailed router
set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $layer_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt
save 5_1_grt

# Repair is left to the routed database (flow/route_repair.tcl). Here, on the
# slice, one pass of repair_timing ran over 30 minutes without finishing
# (runs/r06), and incremental routing during repair stopped on GRT-0228
# (runs/r08).

# The kit has no antenna rules; the check still runs so that a rule in a
# later technology LEF is seen
check_antennas -report_file $::env(REPORT_DIR)/5_1_antennas.txt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_to 5_1_grt_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}
