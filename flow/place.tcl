# Repair and detailed placement

source flow/common.tcl

read_db $::env(BUILD_DIR)/3_3_enable.odb
read_timing {ss ff}
apply_dont_use
read_constraints
check_constraints
set_parasitics
estimate_parasitics -placement

# Buffer every switching port
buffer_ports_all BUFx4_ASAP7_75t_[lindex [split $::env(TAP_CELL) _] end]
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup at the slow corner
repair_design
repair_timing -setup -skip_last_gasp
remove_unloaded_buffers
save 3_4_repaired

# Legalize and hold every cell, tap and macro to the rows
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save 3_place

# Timing with ideal clocks: setup is worst at SS and hold at FF, so the
# worst of both corners reads each
report_to 3_place_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
}

# Area, utilization and Vt
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr cells
    dict incr vt_count $vt
  }
}
report_to 3_place_area.txt {
  report_design_area
  puts [format "utilization %.1f%% of a %.1f um2 core (cells, taps and macros)" [expr {100.0 * $used / $core_area}] $core_area]
  dict for {vt count} $vt_count {
    puts [format "%-4s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
}
