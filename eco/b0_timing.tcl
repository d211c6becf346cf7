# Revision B0 timing round on a routed A0 level

source flow/common.tcl

set eco_dir $::env(ECO_DIR)
set ::env(BUILD_DIR) $eco_dir
set ::env(REPORT_DIR) $eco_dir/reports
file mkdir $eco_dir/reports

# Print the worst setup and hold slack of each corner
proc report_corner_slacks {} {
  foreach corner $::timing_corners {
    set worst {}
    foreach delay {max min} {
      set slack 1e9
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [expr {min($slack, [get_property $end slack])}]
      }
      lappend worst $slack
    }
    puts [format "%s: setup %.1f ps, hold %.1f ps" $corner {*}$worst]
  }
}

read_db $::env(ECO_START)
read_timing {ss tt ff}
read_hold_vt {ss tt ff}
read_fast_vt {ss tt ff}
apply_dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
read_routed_parasitics {ss tt ff} $eco_dir/eco_before.spef

# Pick the port budgets' reference register again with the wires in place,
# as sign-off does. Picked on placement estimates it read -20.0 ps of hold on
# the A0 slice of run r29, and +7.6 ps picked again.
read_constraints
set_propagated_clock [all_clocks]
report_to eco_before.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_corner_slacks
}

# Note each cell's master, to count what the round touches
set block [ord::get_db_block]
set start_masters [dict create]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_masters [$inst getName] [$master getName]
  if {[$master isCore] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr counted
  }
}

# Count the level's SLVT cells
proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Swap Vt on the failing paths, for setup and then for hold. A swapped cell
# keeps its footprint and pin shapes, so every route and the fill stay as
# they are.
setup_vt_swap_rounds $eco_dir/eco 5 4

# Speed the paths that are still short with SLVT. B0 allows 25% of a level's
# cells in SLVT; the round stops at 5% so that later rounds keep room.
set max_slvt_share 5.0
set slvt_start [slvt_count]
set slvt_room [expr {int($max_slvt_share * $counted / 100.0) - $slvt_start}]
if {[sta::worst_slack -max] < 5 && $slvt_room > 0} {
  setup_vt_swap_rounds $eco_dir/eco_slvt 5 4 _L _SL $slvt_room
}
puts [format "SLVT cells: %d of %d (%.2f%%, the round stops at %.1f%%)" \
  [slvt_count] $counted [expr {100.0 * [slvt_count] / $counted}] $max_slvt_share]
report_to eco_setup.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1
}
hold_vt_swap_rounds $eco_dir/eco 20 5 3
report_to eco_hold.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1
}

# Hold the round to its share of the level's cells
set max_share 4.0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
set share [expr {100.0 * $changed / $counted}]
puts [format "cells touched: %d of %d (%.2f%%, at most %.1f%%)" $changed $counted $share $max_share]
if {$share > $max_share} {
  error "the round touches more than $max_share% of the cells"
}

check_wires
save 6_final
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
read_routed_parasitics {ss tt ff} $eco_dir/6_final.spef
read_constraints
set_propagated_clock [all_clocks]
report_to 6_final_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}
