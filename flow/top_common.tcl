# Top-level procedures

source flow/common.tcl

# The kit's SS views lack some XOR and half-adder arcs that its FF views have
suppress_message STA 1111

proc micron {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Sum the spine's cells, taking flops as their scan twins, and its banks
proc spine_demand {} {
  set db [ord::get_db]
  set flop [$db findMaster $::env(FLOP_CELL)]
  set scan [$db findMaster $::env(SCAN_CELL)]
  set cells 0.0
  set banks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {$master eq $flop && $scan ne "NULL"} {
      set master $scan
    }
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $area}]
    } elseif {[$master getName] ne "rop_slice"} {
      set banks [expr {$banks + $area}]
    }
  }
  return [list $cells $banks]
}

# Derive die, spine and slice sites from the slice's outline and the spine's demand
proc top_geometry {} {
  global site_width row_height edge_width channel_height spine_target utilization_target tap_share repair_growth
  set master [[ord::get_db] findMaster rop_slice]
  if {$master eq "NULL"} {
    error "no rop_slice master among the LEFs read"
  }
  set slice_width [micron [$master getWidth]]
  set slice_height [micron [$master getHeight]]
  set die_height [snap_up [expr {2 * $edge_width + 2 * $slice_height + $channel_height}] $row_height]

  # Widen the spine past what its wires need where its cells need more room
  lassign [spine_demand] cells banks
  set demand [expr {$cells * (1.0 + $repair_growth) + $banks}]
  set area_width [expr {$demand / ($utilization_target - $tap_share) / ($die_height - 2 * $edge_width)}]
  set spine_width [snap_up [expr {max($spine_target, $area_width)}] $site_width]
  set die_width [expr {2 * $edge_width + 2 * $slice_width + $spine_width}]
  set spine_x0 [expr {$edge_width + $slice_width}]
  set north_y [expr {$die_height - $edge_width - $slice_height}]

  return [dict create \
    slice_width $slice_width slice_height $slice_height demand $demand \
    area_width $area_width set_by [expr {$area_width > $spine_target ? "area" : "wires"}] \
    die_width $die_width die_height $die_height \
    core [list $edge_width $edge_width [expr {$die_width - $edge_width}] [expr {$die_height - $edge_width}]] \
    spine_x0 $spine_x0 spine_x1 [expr {$spine_x0 + $spine_width}] spine_width $spine_width \
    slice_sites [list \
      u_slice0 [list $edge_width $north_y R0] \
      u_slice1 [list [expr {$spine_x0 + $spine_width}] $north_y MY] \
      u_slice2 [list $edge_width $edge_width R0] \
      u_slice3 [list [expr {$spine_x0 + $spine_width}] $edge_width MY]]]
}

# Find a slice by its instance name's end
proc find_slice {name} {
  set matches {}
  foreach inst [instances_of rop_slice] {
    if {[regexp "(^|\[./\])${name}\$" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] slices match $name"
  }
  return [lindex $matches 0]
}

# Read the spine's edges back from the placed slices
proc placed_spine {} {
  set x0 [[[find_slice u_slice0] getBBox] xMax]
  set x1 [[[find_slice u_slice1] getBBox] xMin]
  return [list [micron $x0] [micron $x1]]
}

# List the planned straps of one layer that cross the x range, as left and right edges
proc strap_spans {layer x0 x1 core_x0} {
  global spine_straps die_straps
  set spans {}
  foreach {name width pitch offset} [concat $spine_straps $die_straps] {
    if {$name ne $layer} {
      continue
    }
    for {set center [expr {$core_x0 + $offset}]} {$center - $width / 2.0 < $x1} {set center [expr {$center + $pitch / 2.0}]} {
      if {$center + $width / 2.0 > $x0} {
        lappend spans [list [expr {$center - $width / 2.0}] [expr {$center + $width / 2.0}]]
      }
    }
  }
  return $spans
}

# Find instances by master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
