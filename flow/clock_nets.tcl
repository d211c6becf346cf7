# Clock net rule and ungated tree balance

source flow/common.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
read_timing {ss}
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

# Route as the next stage does
set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $layer_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/5_0_congestion.rpt
estimate_parasitics -global_routing

# Balance each ungated register tree to the gated registers beside it
#
# The tree builder balances the clock gates' trees against the tree of the
# ungated registers (root clkbuf_regs_N_*) on placement estimates. Routed,
# the gated trees came out slower, and the slice's ungated registers were
# clocked 59 ps ahead of the gated ones at SS, four port registers beyond
# the port-register skew limit (runs/r27). On the global routes, close the
# gap with BUFx12f ahead of the ungated tree's root, or take out delay
# buffers there, each counted at the delay of the delay buffer ahead of it.
# The gated registers are those below the net where the ungated tree's
# delay chain branches off. The global routes read the ungated tree 20.2 ps
# later than its extracted wires did (523.5 against 503.3 ps in run r27),
# as they leave out the clock rule's wider spacing on its long trunks, so
# that much is added to the gap. The buffers go in here and the next stage
# routes the level: after an incremental or a second full route in one
# session, repair_design stopped on EST-0104 (inconsistent parasitics
# state, runs/r28).
source flow/clock_tree_edit.tcl
set routed_clock_margin 20.0
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_[lindex [split $::env(TAP_CELL) _] end]]

set balanced {}
foreach root [$block getInsts] {
  set root_name [$root getName]
  if {![regexp {^clkbuf_regs_[0-9]+_} $root_name]} {
    continue
  }
  set ungated [clock_sinks [[$root findITerm Y] getNet]]
  set branch [branch_net $root]
  set gated [other_pins [clock_sinks $branch] $ungated]
  set ungated_mean [mean_pin_arrival $ungated clk_core ss]
  set gated_mean [mean_pin_arrival $gated clk_core ss]
  set buffer [delay_driver [$root findITerm A]]
  if {$buffer eq "" || ![llength $gated]} {
    puts [format "%s: left as it is, ungated registers %.1f ps, %d gated pins below %s" \
      $root_name $ungated_mean [llength $gated] [$branch getName]]
    continue
  }
  set step [expr {[mean_pin_arrival [list $root_name/A] clk_core ss] - [mean_pin_arrival [list [$buffer getName]/A] clk_core ss]}]
  set count [expr {round(($gated_mean - $ungated_mean + $routed_clock_margin) / $step)}]
  lappend balanced [list $root $branch $count]
  puts [format "%s: ungated registers %.1f ps, gated %.1f ps below %s at SS; %d buffers of %.1f ps" \
    $root_name $ungated_mean $gated_mean [$branch getName] $count $step]
}

set changed 0
foreach entry $balanced {
  lassign $entry root branch count
  set input [$root findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    delay_pin $block $delay_master $input clkbuf_balance_${index}_[$root getName]
    if {[info exists clock_ndr_spacing]} {
      assign_ndr -ndr clock_spacing -net [[$input getNet] getName]
    }
    incr changed
  }
  for {set index 0} {$index < -$count} {incr index} {
    set buffer [delay_driver $input]
    if {$buffer eq "" || [llength [[$input getNet] getITerms]] != 2} {
      break
    }
    bypass $input $buffer
    incr changed
  }
}

detailed_placement
check_placement -verbose
save 5_0_clock
