# Clock tree and timing repair

source flow/common.tcl

read_db $::env(BUILD_DIR)/3_place.odb
read_timing {ss ff}
apply_dont_use
read_constraints
set_parasitics

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net, so that the tree builder does not
# put them on a macro tree of their own ahead of the flops
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match "fakeram_*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "took [llength $sram_pins] SRAM clock pins off the clock net"

# Build the register tree
set clock_vt [lindex [split $::env(TAP_CELL) _] end]
set clock_buffers [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$clock_vt -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load

# Follow a clock buffer's input up through the tree's own buffers to the
# net that the tree was built on
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang each SRAM clock pin on the nearest leaf buffer of the tree that was
# built on its own clock net, so that the SRAM keeps its clock and is
# clocked with the flops
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]] && ![string match "delaybuf_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf 1
  foreach sink [$net getITerms] {
    if {[string match "BUF*" [[[$sink getInst] getMaster] getName]] && [$sink isInputSignal]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    lappend leaf_drivers [list $inst [[tree_root $inst] getName]]
  }
}
foreach entry $sram_pins {
  lassign $entry iterm original
  set sram [$iterm getInst]
  lassign [$sram getLocation] sram_x sram_y
  set best ""
  set best_distance 0
  foreach leaf $leaf_drivers {
    lassign $leaf driver root
    if {$root ne [$original getName]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer on the tree of [$original getName] for [$sram getName]"
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "clocked %s from %s on the tree of %s (%.1f um)" [$sram getName] [$best getName] \
    [$original getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Legalize the clock buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
save 4_1_tree

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# At the top, balance the register tree to the slices' registers
if {[info exists ::env(SLICE_LATENCY_SS)]} {
  source flow/top_tree_balance.tcl
}

# Repair setup at SS and hold at both corners in the functional mode, with
# margin for the flat timing of the top and for routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Free the kit's delay cells for hold repair, which the platform's *xp*
# pattern bars; buffers alone take several cells for each miss
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save 4_2_func

report_to 4_cts_timing.txt {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
}
