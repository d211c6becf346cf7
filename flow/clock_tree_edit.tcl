# Clock tree edits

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

# The register and macro clock pins below a clock net, through buffers and
# gates, by their names in the timer, which carry no escapes
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "BUF*" $master_name]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match "ICG*" $master_name]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# The mean clock arrival of pins at one corner, midway between early and late
proc mean_pin_arrival {pins clock corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [get_pins $pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $clock $corner]} {
      set sum [expr {$sum + [dict get $times $clock $corner]}]
      incr count
    }
  }
  if {$count != [llength $pins]} {
    error "clock arrival at $count of [llength $pins] pins"
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

# The pins of a list that are not in a second one
proc other_pins {pins excluded} {
  set skip {}
  foreach pin $excluded {
    dict set skip $pin 1
  }
  return [lmap pin $pins {expr {[dict exists $skip $pin] ? [continue] : $pin}}]
}

# The net where a buffer's chain of single-sink buffers branches off
proc branch_net {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 1 || $driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
