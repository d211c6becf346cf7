# Edge pin placement

# Read one edge's pins, west to east, from the pin order file
proc read_pin_order {path edge} {
  set pins {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "bad line in $path: $line"
    }
    if {[lindex $line 0] eq $edge} {
      lappend pins [lindex $line 1]
    }
  }
  close $handle
  return $pins
}

# Map the listed pins to the netlist's ports, whose split bits may carry escapes
proc match_ports {south north} {
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set ports [string map {\\ ""} [$bterm getName]] [$bterm getName]
  }
  set unlisted [dict size $ports]
  foreach name [concat $south $north] {
    if {![dict exists $ports $name]} {
      error "listed port $name is not in the netlist"
    }
    incr unlisted -1
  }
  if {$unlisted != 0} {
    error "$unlisted ports of the netlist are not in the pin order"
  }
  return [list [lmap name $south {dict get $ports $name}] [lmap name $north {dict get $ports $name}]]
}

# Plan the strap keep-outs of each pin layer from the settings, before the grid exists
proc planned_keepouts {x0 x1 core_x0} {
  global pin_layers
  set keepouts [dict create]
  foreach name $pin_layers {
    dict set keepouts $name [strap_spans $name $x0 $x1 $core_x0]
  }

  # Vias from the rails to each M5 strap block the M3 tracks under it
  dict lappend keepouts M3 {*}[strap_spans M5 $x0 $x1 $core_x0]
  return $keepouts
}

# Read the keep-outs from the upright supply wires that come within 10 um of one edge
proc grid_keepouts {x0 x1 edge} {
  global pin_layers edge_width
  set block [ord::get_db_block]
  set near [dbu [expr {$edge_width + 10.0}]]
  set die_top [[$block getDieArea] yMax]
  set keepouts [dict create]
  foreach name $pin_layers {
    dict set keepouts $name {}
  }
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getDY] <= [$box getDX]} {
          continue
        }
        if {[micron [$box xMax]] < $x0 || [micron [$box xMin]] > $x1} {
          continue
        }
        if {($edge eq "south" && [$box yMin] > $near) || ($edge eq "north" && [$box yMax] < $die_top - $near)} {
          continue
        }
        set span [list [micron [$box xMin]] [micron [$box xMax]]]
        set layer_name [[$box getTechLayer] getName]
        if {[dict exists $keepouts $layer_name]} {
          dict lappend keepouts $layer_name $span
        }
        if {$layer_name eq "M5"} {
          dict lappend keepouts M3 $span
        }
      }
    }
  }
  return $keepouts
}

# Collect free tracks two pitches apart on each pin layer, sorted west to east
proc edge_slots {x0 x1 keepouts report} {
  global pin_layers pin_margin
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set slots {}
  foreach name $pin_layers {
    set layer [$tech findLayer $name]
    set pitch [micron [$layer getPitchX]]
    set clearance [micron [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
    set spans [dict get $keepouts $name]

    set tracks 0
    set free 0
    set taken 0
    set last -1e9
    foreach x_dbu [[$block findTrackGrid $layer] getGridX] {
      set x [micron $x_dbu]
      if {$x < $x0 + $pin_margin || $x > $x1 - $pin_margin} {
        continue
      }
      incr tracks
      set blocked 0
      foreach span $spans {
        if {$x + $clearance > [lindex $span 0] && $x - $clearance < [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      incr free
      if {$x - $last < 2 * $pitch - 1e-6} {
        continue
      }
      lappend slots [list $x $name]
      set last $x
      incr taken
    }
    puts $report [format "%-6s %8d %8d %8d %10.3f" $name $tracks $free $taken [expr {2 * $pitch}]]
    puts [format "Pin layer %s: %d tracks, %d free of straps, %d slots at %.3f um" $name $tracks $free $taken [expr {2 * $pitch}]]
  }
  return [lsort -real -index 0 $slots]
}

# Place one edge's pins in order on evenly spread slots
proc place_edge_pins {edge pins slots} {
  global pin_length
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set die_height [micron [[$block getDieArea] dy]]
  set y [expr {$edge eq "south" ? $pin_length / 2.0 : $die_height - $pin_length / 2.0}]

  set count [llength $pins]
  set available [llength $slots]
  if {$count > $available} {
    error "$count $edge pins do not fit on $available slots"
  }
  for {set index 0} {$index < $count} {incr index} {
    set slot [lindex $slots [expr {($index * $available) / $count}]]
    lassign $slot x layer_name
    set width [micron [[$tech findLayer $layer_name] getWidth]]
    place_pin -pin_name [lindex $pins $index] -layer $layer_name -location [list $x $y] \
      -pin_size [list $width $pin_length]
  }
}

# Check order, tracks, spacing, range and strap clearance of one edge's pins
proc check_edge_pins {edge pins x0 x1 keepouts} {
  global pin_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set errors 0
  set last_x -1e9
  set last_on_layer [dict create]
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts "Error: no port $name"
      incr errors
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
      puts "Error: port $name is not placed"
      incr errors
      continue
    }
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pitch [micron [$layer getPitchX]]
    set tracks [[$block findTrackGrid $layer] getGridX]
    if {[lsearch -exact $pin_layers $layer_name] < 0} {
      puts "Error: port $name on $layer_name"
      incr errors
    }
    if {[lsearch -exact -integer $tracks [dbu $x]] < 0} {
      puts "Error: port $name off the $layer_name tracks at $x"
      incr errors
    }
    if {$x < $x0 || $x > $x1} {
      puts "Error: port $name at $x outside the spine ($x0 to $x1)"
      incr errors
    }
    if {$x < $last_x} {
      puts "Error: port $name at $x out of order"
      incr errors
    }
    if {[dict exists $last_on_layer $layer_name] && $x - [dict get $last_on_layer $layer_name] < 2 * $pitch - 1e-6} {
      puts "Error: port $name closer than two $layer_name tracks to its neighbour"
      incr errors
    }
    set clearance [micron [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
    foreach span [dict get $keepouts $layer_name] {
      if {$x + $clearance > [lindex $span 0] && $x - $clearance < [lindex $span 1]} {
        puts "Error: port $name on $layer_name at $x shares its track with a strap from [lindex $span 0] to [lindex $span 1]"
        incr errors
        break
      }
    }
    set edge_y [expr {$edge eq "south" ? [$box yMin] : [$box yMax]}]
    set die_y [expr {$edge eq "south" ? 0 : [[$block getDieArea] yMax]}]
    if {$edge_y != $die_y} {
      puts "Error: port $name is off the $edge edge"
      incr errors
    }
    set last_x $x
    dict set last_on_layer $layer_name $x
  }
  return $errors
}
