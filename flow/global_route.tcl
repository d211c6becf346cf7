# Global route and repair

source flow/common.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
read_timing {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_parasitics
set_propagated_clock [all_clocks]

# Give every clock net above the leaf nets twice the spacing. A leaf net
# reaches register clock pins on M1, where the wider spacing would block pin
# access.
set block [ord::get_db_block]
if {[info exists clock_ndr_spacing]} {
  create_ndr -name clock_spacing -spacing $clock_ndr_spacing -width *1
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_spacing -net [$net getName]
      incr spaced
    }
  }
  puts "gave $spaced clock nets above the leaves twice the spacing"
}

# Hold the clock buffers and gates in place, so that legalization after
# repair moves no tree cell and reroutes no clock net but a leaf
set held 0
foreach inst [$block getInsts] {
  set output [$inst findITerm [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  $inst setPlacementStatus FIRM
  incr held
}
puts "held $held clock tree cells in place"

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
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_design.rpt
estimate_parasitics -global_routing

# Repair setup at SS
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp

# Repair hold at both corners with the kit's delay cells, which the
# platform's *xp* pattern bars. Against global-route parasitics the resizer
# routes the level again after every delay cell, and on the slice that pass
# had not ended after 15 minutes, so the global routes' parasitics are
# written once and read back, and the new nets are estimated from placement.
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
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $grt_hold_buffer_percent
apply_dont_use

# Legalize and route the touched nets again
remove_unloaded_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_timing.rpt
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
