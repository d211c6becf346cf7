# Global route and repair

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_0_clock.odb
read_timing {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Options of the incremental routes. Where the first route leaves a few
# cells one or two tracks over, an incremental route spends its congestion
# rounds on them across the whole die, on one thread; the settings can
# bound the rounds and leave that overflow to the detailed router.
set incremental_options {}
if {[info exists grt_incremental_iterations]} {
  set incremental_options [list -congestion_iterations $grt_incremental_iterations -allow_congestion]
}

# Route, clock nets on their own layers
set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $layer_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_to 5_1_grt_routed.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Report the ungated register trees against the gated ones beside them
source flow/clock_tree_edit.tcl
foreach root [$block getInsts] {
  if {[regexp {^clkbuf_regs_[0-9]+_} [$root getName]]} {
    set ungated [clock_sinks [[$root findITerm Y] getNet]]
    set branch [branch_net $root]
    puts [format "%s on its routes: ungated registers %.1f ps, gated %.1f ps below %s at SS" [$root getName] \
      [mean_pin_arrival $ungated clk_core ss] [mean_pin_arrival [other_pins [clock_sinks $branch] $ungated] clk_core ss] \
      [$branch getName]]
  }
}

# Repair slew, capacitance and fanout. The functional constraints hold the
# scan enable and test mode constant, and repair skips the nets of constant
# pins, so their case analysis is lifted for this step.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
read_constraints
set_propagated_clock [all_clocks]

# Legalize the new cells and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_options -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_design.rpt
estimate_parasitics -global_routing

# Repair setup at SS
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp

# Repair hold at both corners with the kit's delay cells, which the
# platform's *xp* pattern bars. Against global-route parasitics the resizer
# routes the level again after every delay cell, and on the slice that pass
# had not ended after 15 minutes, so the global routes' parasitics are
# written once and read back, and the new nets are estimated from placement.
# Where the settings turn it off (grt_hold_repair 0), hold is left to the
# routed stages' Vt swaps and delay cells.
set hold_repair [expr {![info exists grt_hold_repair] || $grt_hold_repair}]
if {$hold_repair} {
  set spef $::env(BUILD_DIR)/5_1_hold.spef
  estimate_parasitics -global_routing -spef_file $spef
  estimate_parasitics -placement
  set written [lmap path [glob -nocomplain [file rootname $spef]*.spef] {file tail $path}]
  foreach corner {ss ff} {
    set corner_spef [lsearch -inline -glob $written *_$corner.spef]
    if {$corner_spef eq ""} {
      set corner_spef [file tail $spef]
    }
    read_spef -corner $corner [file dirname $spef]/$corner_spef
    puts "read $corner_spef for $corner"
  }
}
global_route -start_incremental
if {$hold_repair} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $grt_hold_buffer_percent
  apply_dont_use
}

# Legalize and route the touched nets again
remove_unloaded_buffers
detailed_placement
global_route -end_incremental {*}$incremental_options -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_timing.rpt
check_placement -verbose
save 5_1_grt

# The kit has no antenna rules; the check still runs so that a rule in a
# later technology LEF is seen
check_antennas -report_file $::env(REPORT_DIR)/5_1_antennas.txt

estimate_parasitics -global_routing
report_to 5_1_grt_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew -digits 1
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}
