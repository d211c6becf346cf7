# Top-level repair and detailed placement

source flow/top_common.tcl
read_db $::env(BUILD_DIR)/3_3_enable.odb
read_timing {ss ff}
apply_dont_use
read_constraints
check_constraints
set_parasitics
estimate_parasitics -placement

# Report setup at SS and hold at FF, over all paths and over those from registers
proc report_stage {name} {
  report_to $name.txt {
    foreach {corner check kind} {ss max setup ff min hold} {
      set scene [sta::find_scene $corner]
      puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $kind $corner \
        [expr {min(0.0, [sta::worst_slack_scene $scene $check]) * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1
    report_checks -path_delay max -scenes ss -from [all_registers -clock_pins] -group_path_count 5 \
      -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
  }
}

# Buffer every switching port
buffer_ports_all BUFx4_ASAP7_75t_[lindex [split $::env(TAP_CELL) _] end]
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup at the slow corner, capped in passes.
# Case analysis hides the static test nets from repair_design, so their
# values are lifted while it runs.
set start [clock seconds]
set static_ports [get_ports {scan_en test_mode}]
unset_case_analysis $static_ports
repair_design
set_case_analysis 0 $static_ports
puts "repair_design took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -skip_last_gasp -max_passes $setup_repair_passes
puts "repair_timing took [expr {[clock seconds] - $start}] s"
remove_unloaded_buffers
save 3_3_repaired

# Legalize every cell to the spine's rows
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place_timing
save 3_place
write_sdc $::env(BUILD_DIR)/3_place.sdc
