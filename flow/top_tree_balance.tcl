# Top register tree balance

# The tree builder balances the top's registers to the insertion delay in the
# slice's view, which is not the slice registers' mean arrival (runs/r07).
# Measure both at SS. Where the top's registers are early, take delay buffers
# out ahead of the slices' pins or add BUFx12f ahead of the top registers'
# head buffer; where they are late, take delay buffers out ahead of the head
# or add BUFx12f ahead of every slice clock pin. One buffer at a time, until
# the means meet.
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

# The delay buffer that drives a pin, if the tree builder put one there
proc delay_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match "delaybuf_*" [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# Take a delay buffer out from ahead of a pin
proc bypass {iterm buffer} {
  set input [$iterm getNet]
  set upper [[$buffer findITerm A] getNet]
  foreach sink [$input getITerms] {
    if {[$sink getInst] ne $buffer} {
      $sink disconnect
      $sink connect $upper
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $input
}

# Put a buffer ahead of a pin, at the pin
proc delay_pin {block master iterm name} {
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

set step 25.0
for {set count 0} {$count < 40} {incr count} {
  set mean [mean_clock_arrival clk_core ss]
  set target [slice_target $slices $slice_latency]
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
  set step [expr {max(10.0, abs(([mean_clock_arrival clk_core ss] - [slice_target $slices $slice_latency]) - ($mean - $target)))}]
}
puts [format "top registers' mean clock arrival %.1f ps at SS, slices' registers %.1f ps" \
  [mean_clock_arrival clk_core ss] [slice_target $slices $slice_latency]]
