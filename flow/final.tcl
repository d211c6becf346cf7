# Fill, supplies and hand-off files

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_5_eco.odb

# Fill every empty site, decap first, in each Vt that the cells use, since a
# filler must match the implant of its neighbours
set fill_cells {}
foreach fill_vt {R L} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$fill_vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$fill_vt FILLERxp5_ASAP7_75t_$fill_vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
save 6_final

write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v
puts "wrote $::env(BUILD_DIR)/6_final.def and 6_final.v"

# Parasitics and timing as the flow sees them
read_timing {ss ff}
read_hold_vt {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics {ss ff} $::env(BUILD_DIR)/6_final.spef
report_to 6_final_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew -digits 1
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}
