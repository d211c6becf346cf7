# Data-flow regions of the spine

# Return 1 if a register's name puts it north of the line between the slices
proc north_register {name} {
  foreach pattern $::south_registers {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach pattern $::north_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach {capture width} $::evict_capture_widths {
    if {[regexp "^u_l2_arb\\.u_evict_queue\\.${capture}\\\\\\\[(\\d+)\\\\\\\]_reg\$" $name -> index]} {
      return [expr {($index / $width) in $::north_slices}]
    }
  }
  return 0
}

set block [ord::get_db_block]
set die [$block getDieArea]
set line_y [expr {([[[find_slice u_slice0] getBBox] yMin] + [[[find_slice u_slice2] getBBox] yMax]) / 2}]

# Move the line up to the next row edge
set row_edges [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
foreach edge $row_edges {
  if {$edge >= $line_y} {
    set line_y $edge
    break
  }
}
puts [format "Line between the slices at y = %.3f um" [micron $line_y]]

# Seed the sides from registers, macros and ports
array set side {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "rop_slice"} {
    set side($inst) [expr {[[$inst getBBox] yMin] > $line_y ? "north" : "south"}]
  } elseif {[$master isBlock]} {
    set side($inst) north
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } elseif {[regexp {^_\d+_$} $name]} {
    lappend gates $inst
  } else {
    set side($inst) [expr {[north_register $name] ? "north" : "south"}]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set side($bterm) [expr {[[lindex [$pin getBoxes] 0] yMin] > $line_y ? "north" : "south"}]
  }
}

# Collect each gate's neighbours over nets of modest fanout, which leaves out clocks, resets and scan enable
array set neighbours {}
foreach inst $gates {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  set neighbours($inst) $found
}

# Give each gate the side of most of its sided neighbours, until no gate changes
for {set round 1} {$round <= 30} {incr round} {
  set changed 0
  foreach inst $gates {
    set votes [dict create north 0 south 0]
    foreach other $neighbours($inst) {
      if {[info exists side($other)]} {
        dict incr votes $side($other)
      }
    }
    set north [dict get $votes north]
    set south [dict get $votes south]
    set current [expr {[info exists side($inst)] ? $side($inst) : ""}]
    set wanted [expr {$north > $south ? "north" : ($south > $north ? "south" : $current)}]
    if {$wanted ne $current} {
      set side($inst) $wanted
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "Gates sided after $round rounds, $changed changed in the last"

# Count each net's pins on either side, gates left unsided going south
foreach inst $gates {
  if {![info exists side($inst)] || $side($inst) eq ""} {
    set side($inst) south
  }
}
array set net_pins {}
array set gate_nets {}
foreach inst $gates {
  set gate_nets($inst) {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_fanout_limit} {
    continue
  }
  set members [concat [lmap iterm [$net getITerms] {$iterm getInst}] [$net getBTerms]]
  set net_pins($net,north) 0
  set net_pins($net,south) 0
  foreach member $members {
    if {[info exists side($member)]} {
      incr net_pins($net,$side($member))
    }
    if {[info exists gate_nets($member)]} {
      lappend gate_nets($member) $net
    }
  }
}
proc cut_nets {} {
  set count 0
  foreach key [array names ::net_pins *,north] {
    set net [lindex [split $key ,] 0]
    if {$::net_pins($net,north) > 0 && $::net_pins($net,south) > 0} {
      incr count
    }
  }
  return $count
}
set cut_before [cut_nets]

# Move each gate across while that takes more nets off the line than it puts
# on, as in a Fiduccia-Mattheyses pass without uphill moves
set other_side [dict create north south south north]
for {set pass 1} {$pass <= 20} {incr pass} {
  set moved 0
  foreach inst $gates {
    set from $side($inst)
    set to [dict get $other_side $from]
    set gain 0
    foreach net $gate_nets($inst) {
      if {$net_pins($net,$from) == 1 && $net_pins($net,$to) > 0} {
        incr gain
      } elseif {$net_pins($net,$to) == 0 && $net_pins($net,$from) > 1} {
        incr gain -1
      }
    }
    if {$gain > 0} {
      foreach net $gate_nets($inst) {
        incr net_pins($net,$from) -1
        incr net_pins($net,$to)
      }
      set side($inst) $to
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
puts "Nets across the line: $cut_before by majority, [cut_nets] after $pass passes of moves"

# Fence the north cells on the rows above the line, merged into rectangles,
# which keeps them off the banks
set region [odb::dbRegion_create $block north_of_line]
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $line_y} {
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
}
set fence_boxes 0
dict for {span heights} $spans {
  lassign $span x0 x1
  set heights [lsort -integer -index 0 $heights]
  lassign [lindex $heights 0] y0 y1
  foreach height [lrange $heights 1 end] {
    lassign $height low high
    if {$low > $y1} {
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      incr fence_boxes
      set y0 $low
    }
    set y1 $high
  }
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  incr fence_boxes
}
puts "North fence: $fence_boxes rectangles"
set group [odb::dbGroup_create $region north_of_line]
set domain [odb::dbPowerDomain_create $block north_of_line]
$domain setGroup $group

# Sum each side's cells and rows
set cells [dict create north 0 south 0]
set cell_areas [dict create north 0.0 south 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [expr {[info exists side($inst)] && $side($inst) eq "north" ? "north" : "south"}]
  if {$name eq "north"} {
    $group addInst $inst
  }
  dict incr cells $name
  dict set cell_areas $name [expr {[dict get $cell_areas $name] + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set row_areas [dict create north 0.0 south 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [expr {[$box yMin] >= $line_y ? "north" : "south"}]
  dict set row_areas $name [expr {[dict get $row_areas $name] + [micron [$box dx]] * [micron [$box dy]]}]
}
set region_share 0.0
foreach name {north south} {
  set share [expr {[dict get $cell_areas $name] / [dict get $row_areas $name]}]
  set region_share [expr {max($region_share, $share)}]
  puts [format "%s of the line: %d cells, %.1f um2 on %.1f um2 of rows, %.1f%%" \
    $name [dict get $cells $name] [dict get $cell_areas $name] [dict get $row_areas $name] [expr {100 * $share}]]
}
