# Vt swaps on the routed level

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_3_repair.odb
read_timing {ss ff}
read_hold_vt {ss ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement

# Win back the setup that the step from global routes to extracted wires
# costs by Vt swaps, and the hold that it costs by slowing cells a Vt step. A
# swapped cell keeps its footprint and pin shapes, so every route stays valid.
read_routed_parasitics {ss ff} $::env(BUILD_DIR)/5_3_repair.spef

# Pick the port budgets' reference register again with the wires in place
read_constraints
set_propagated_clock [all_clocks]

setup_vt_swap_rounds $::env(BUILD_DIR)/5_4 5 4
hold_vt_swap_rounds $::env(BUILD_DIR)/5_4 20 5 3

# Speed the drivers of the nets whose slew is over the limit by one Vt, RVT
# to LVT, where hold and setup stay as they were. Repair at global route
# leaves a few pins a little over the limit once the wires are extracted,
# and a resized driver would need new wires.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins 0
set sped 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    continue
  }
  incr slew_pins
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    if {[get_ports -quiet [string map {[ \\[ ] \\]} $name]] eq ""} {
      error "slew report names $name, which is neither a pin nor a port"
    }
    puts "$name: a port, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst_name [[$driver getInst] getName]
  set cell [[[$driver getInst] getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram)} $cell] || ![regexp {^(.*)_R$} $cell -> base]} {
    continue
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set inst [get_cells [string map {[ \\[ ] \\]} $inst_name]]
  replace_cell $inst [lindex [get_lib_cells */${base}_L] 0]
  if {[sta::worst_slack -max] < min(0.0, $setup) || [sta::worst_slack -min] < min(0.0, $hold)} {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
  } else {
    incr sped
  }
}
if {$slew_pins == 0 && [regexp {VIOLATED} $slew_report]} {
  error "could not read the slew violations of report_check_types"
}
puts "slew Vt swap: $slew_pins pins over the slew limit, $sped drivers sped up"
report_to 5_4_swapped.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay min -group_path_count 5 -digits 1
}
check_wires
save 5_4_swap
