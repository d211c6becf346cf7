# Input port registers of the top

# Registers that an input port of clk_core reaches through buffers and logic,
# by name. Clock, reset, scan and the register port are left out: resets
# enter synchronizers, scan pins are timed in the shift mode and the
# register port is on clk_reg.
proc input_port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk_|rst_|scan_|test_mode|reg_)} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set front [list $net]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[regexp {^(SDF|DFF)} [$master getName]]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $found]
}

# The clock pins to hang on the ports' head: the input port registers on the
# clock net itself, and each clock gate whose registers are all input port
# registers
proc input_port_clock_pins {block clock_net} {
  set registers {}
  foreach name [input_port_registers $block] {
    dict set registers $name 1
  }
  set pins {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $registers [$inst getName]]} {
      lappend pins $iterm
    } elseif {[string match "ICG*" $master_name]} {
      set sinks 0
      set ported 0
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          incr sinks
          if {[dict exists $registers [[$sink getInst] getName]]} {
            incr ported
          }
        }
      }
      if {$sinks > 0 && $ported == $sinks} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
