# Hold delay cells on the routed level

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_4_swap.odb
read_timing {ss ff}
read_hold_vt {ss ff}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics {ss ff} $::env(BUILD_DIR)/5_3_repair.spef

# Pick the port budgets' reference register again with the wires in place
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Find the hold endpoints that the Vt swaps left. Their paths share cells
# with setup-critical paths, so the delay goes on the endpoint's own branch.
set eco_hold_margin 3.0
set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
puts "[llength $ends] hold endpoints under 0 ps after the Vt swaps"

# Take the endpoints' names first, since an edit frees the paths found
set endpoints {}
foreach end $ends {
  lappend endpoints [get_full_name [get_property [lindex [get_property $end points] end] pin]]
}
if {[llength $endpoints] == 0} {
  save 5_5_eco
  exit
}

# Lock every placed cell, so that legalization moves only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Insert one delay cell at each endpoint, the smallest that meets hold with
# setup kept
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set touched {}
set count 0
global_route -start_incremental
foreach name $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "$name: a port, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "$name: not a cell pin, left as it is"
    continue
  }
  set net [$iterm getNet]
  lappend touched [$net getName]
  lassign [[$iterm getInst] getLocation] x y
  set units [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_hold -net_name eco_hold_net]
  foreach cell $delay_cells {
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    if {[get_property $pin slack_min] >= $eco_hold_margin || [get_property $pin slack_max] < 0.0} {
      break
    }
  }
  if {[get_property $pin slack_max] < 0.0} {
    replace_cell $buffer [lindex [get_lib_cells */[lindex $delay_cells 0]] 0]
  }
  puts [format "%s: %s, hold %.1f ps, setup %.1f ps" $name [get_property $buffer ref_name] \
    [get_property $pin slack_min] [get_property $pin slack_max]]
  incr count
}

# Legalize the new cells, then route the changed nets alone
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set clock_layer $::min_routing_layer
if {[info exists ::clock_min_routing_layer]} {
  set clock_layer $::clock_min_routing_layer
}
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $clock_layer-$::max_routing_layer
if {$count} {
  detailed_route -output_drc $::env(REPORT_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set report [open $::env(REPORT_DIR)/5_5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "router violations left: $violations"
  if {$violations} {
    error "detailed route left $violations violations, see $::env(REPORT_DIR)/5_5_eco_drc.rpt"
  }
}
check_wires
puts "inserted $count hold delay cells"
report_to 5_5_eco.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
save 5_5_eco
