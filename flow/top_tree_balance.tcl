# Top register tree balance

# The tree builder balances the top's registers to the insertion delay in the
# slice's view, which is not the slice registers' mean arrival (runs/r07).
# Measure both at SS. Where the top's registers are early, take delay buffers
# out ahead of the slices' pins or add BUFx12f ahead of the top registers'
# head buffer; where they are late, take delay buffers out ahead of the head
# or add BUFx12f ahead of every slice clock pin. One buffer at a time, until
# the means meet.
source flow/clock_tree_edit.tcl
set stream [open $::env(SLICE_LATENCY_SS)]
set slice_latency [string trim [read $stream]]
close $stream
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    lappend slices $inst
  }
}
set head [$block findInst clkbuf_top_registers]
if {$head eq "NULL"} {
  error "no head buffer of the top registers (clkbuf_top_registers)"
}
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]

# The slices' registers: their clock pins' mean arrival plus the view's latency
proc slice_target {slices latency} {
  set arrivals [lmap inst $slices {get_property [get_pins [$inst getName]/clk_core] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $latency}]
}

# Input port registers ahead of the rest
#
# Set the mean of the registers behind clkbuf_top_ports port_register_lead
# ahead of the slices' registers at SS, by taking out or adding delay
# buffers ahead of that head. The lead stays within the port-register skew
# limit of 5% of the period. The top's other registers are balanced after
# this, so that the mean of all of them meets the slices'.
set ports_head [$block findInst clkbuf_top_ports]
if {$ports_head eq "NULL"} {
  error "no head buffer of the input port registers (clkbuf_top_ports)"
}
set port_pins [clock_sinks [[$ports_head findITerm Y] getNet]]
for {set count 0} {$count < 20} {incr count} {
  set ports [mean_pin_arrival $port_pins clk_core ss]
  set target [expr {[slice_target $slices $slice_latency] - $port_register_lead}]
  set head_input [$ports_head findITerm A]
  if {$ports - $target > 10.0} {
    set buffer [delay_driver $head_input]
    if {$buffer eq "" || [llength [[$head_input getNet] getITerms]] != 2} {
      puts [format "no delay buffer of its own ahead of clkbuf_top_ports: port registers %.1f ps, target %.1f ps" $ports $target]
      break
    }
    set name [$buffer getName]
    bypass $head_input $buffer
    puts [format "took out %s ahead of the port registers: %.1f ps, target %.1f ps" $name $ports $target]
  } elseif {$target - $ports > 10.0} {
    delay_pin $block $delay_master $head_input clkbuf_ports_delay_$count
    puts [format "added clkbuf_ports_delay_%d ahead of the port registers: %.1f ps, target %.1f ps" $count $ports $target]
  } else {
    break
  }
  estimate_parasitics -placement
}
puts [format "input port registers' mean clock arrival %.1f ps at SS (%d pins), slices' registers %.1f ps" \
  [mean_pin_arrival $port_pins clk_core ss] [llength $port_pins] [slice_target $slices $slice_latency]]

# Every top register to the slices' registers, top_register_offset ahead
set offset [expr {[info exists top_register_offset] ? $top_register_offset : 0.0}]
set step 25.0
for {set count 0} {$count < 40} {incr count} {
  set mean [mean_clock_arrival clk_core ss]
  set target [expr {[slice_target $slices $slice_latency] - $offset}]
  set head_input [$head findITerm A]
  if {$mean - $target > $step / 2.0} {
    set buffer [delay_driver $head_input]
    if {$buffer ne ""} {
      set name [$buffer getName]
      bypass $head_input $buffer
      puts [format "took out %s ahead of the top registers: mean %.1f ps, slices %.1f ps" $name $mean $target]
    } else {
      foreach inst $slices {
        delay_pin $block $delay_master [$inst findITerm clk_core] clkbuf_slice_delay_${count}_[$inst getName]
      }
      puts [format "added BUFx12f ahead of each slice: top registers %.1f ps, slices %.1f ps" $mean $target]
    }
  } elseif {$target - $mean > $step / 2.0} {
    set buffer [delay_driver [[lindex $slices 0] findITerm clk_core]]
    if {$buffer ne ""} {
      foreach inst $slices {
        set buffer [delay_driver [$inst findITerm clk_core]]
        if {$buffer ne ""} {
          bypass [$inst findITerm clk_core] $buffer
        }
      }
      puts [format "took out delay buffers ahead of the slices: top registers %.1f ps, slices %.1f ps" $mean $target]
    } else {
      delay_pin $block $delay_master $head_input clkbuf_regs_delay_$count
      puts [format "added clkbuf_regs_delay_%d ahead of the top registers: mean %.1f ps, slices %.1f ps" $count $mean $target]
    }
  } else {
    break
  }
  estimate_parasitics -placement
  set step [expr {max(10.0, abs(([mean_clock_arrival clk_core ss] - [slice_target $slices $slice_latency] + $offset) - ($mean - $target)))}]
}
puts [format "top registers' mean clock arrival %.1f ps at SS, slices' registers %.1f ps, offset %.1f ps" \
  [mean_clock_arrival clk_core ss] [slice_target $slices $slice_latency] $offset]
puts [format "input port registers' mean clock arrival %.1f ps at SS" [mean_pin_arrival $port_pins clk_core ss]]
