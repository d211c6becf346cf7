# Top register tree balance

# The tree builder balances the top's register tree to the insertion delay in
# the slice's view, which is not the slice registers' mean arrival (runs/r07).
# Measure both at SS, then take delay buffers out of the head of the register
# tree, or add BUFx12f there, one at a time, until the means meet.
set stream [open $::env(SLICE_LATENCY_SS)]
set slice_latency [string trim [read $stream]]
close $stream
set arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    lappend arrivals [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $slice_latency}]
set head [$block findInst clkbuf_regs_0_clk_core]
if {$head eq "NULL"} {
  error "no head buffer of the register tree (clkbuf_regs_0_clk_core)"
}
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]
set step 25.0
for {set count 0} {$count < 40} {incr count} {
  set mean [mean_clock_arrival clk_core ss]
  set input [[$head findITerm A] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$mean - $target > $step / 2.0 && $driver ne "" && [string match "delaybuf_*" [$driver getName]]} {
    # Take out the delay buffer that drives the head
    set name [$driver getName]
    set upper [[$driver findITerm A] getNet]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $upper
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $input
    puts [format "took out %s: registers' mean %.1f ps, target %.1f ps" $name $mean $target]
  } elseif {$target - $mean > $step / 2.0} {
    # Add a buffer ahead of the head, at its place
    set name clkbuf_regs_delay_$count
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block clknet_regs_delay_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "added %s: registers' mean %.1f ps, target %.1f ps" $name $mean $target]
  } else {
    break
  }
  estimate_parasitics -placement
  set step [expr {max(10.0, abs([mean_clock_arrival clk_core ss] - $mean))}]
}
puts [format "top registers' mean clock arrival %.1f ps at SS, slices' registers %.1f ps" \
  [mean_clock_arrival clk_core ss] $target]
