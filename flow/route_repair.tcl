# Timing repair on the routed level

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_2_route.odb
read_timing {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics

# Time the routed wires as extracted. The placement estimate comes first, so
# that the nets that repair creates or changes are estimated from placement
# rather than given no wire at all (EST-0027).
estimate_parasitics -placement
read_routed_parasitics {ss ff} $::env(BUILD_DIR)/5_2_route.spef
report_to 5_3_before.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repair slew and capacitance, then setup, then hold with the kit's delay
# cells, as after the tree
repair_design -slew_margin $route_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5
detailed_placement
check_placement -verbose

# Route every signal net again. Routing only the nets that repair touched, by
# incremental global route, left the detailed router with 13,505 pins outside
# their guides and 3,610 broken nets (runs/r08).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $layer_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/5_3_congestion.rpt

detailed_route -output_drc $::env(REPORT_DIR)/5_3_repair_drc.rpt -droute_end_iter 64 -verbose 1

# Stop on any violation that the router reports at its end
set report [open $::env(REPORT_DIR)/5_3_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations left: $violations"
if {$violations} {
  error "detailed route left $violations violations, see $::env(REPORT_DIR)/5_3_repair_drc.rpt"
}

save 5_3_repair
