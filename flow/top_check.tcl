# Top-level placement checks

source flow/top_common.tcl
read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
lassign [placed_spine] spine_x0 spine_x1
set spine_width [expr {$spine_x1 - $spine_x0}]
set errors 0

# Every cell in the spine
set x0 [dbu $spine_x0]
set x1 [dbu $spine_x1]
set outside 0
set unplaced 0
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {[$box xMin] < $x0 || [$box xMax] > $x1} {
    incr outside
    if {$outside <= 5} {
      puts "Error: [$inst getName] at [micron [$box xMin]] [micron [$box yMin]] is outside the spine"
    }
  }
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$outside > 0 || $unplaced > 0} {
  puts "Error: $outside cells outside the spine, $unplaced not placed"
  incr errors
}

# Slices in their orientations, channels at most 12 um
set die [$block getDieArea]
set boxes [dict create]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} orientation {R0 MY R0 MY} {
  set inst [find_slice $name]
  dict set boxes $name [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    puts "Error: $name in [$inst getOrient], planned $orientation"
    incr errors
  }
}
set channels [list \
  [expr {[[dict get $boxes u_slice0] yMin] - [[dict get $boxes u_slice2] yMax]}] \
  [expr {[[dict get $boxes u_slice1] yMin] - [[dict get $boxes u_slice3] yMax]}] \
  [[dict get $boxes u_slice2] xMin] [[dict get $boxes u_slice2] yMin] \
  [expr {[$die xMax] - [[dict get $boxes u_slice1] xMax]}] [expr {[$die yMax] - [[dict get $boxes u_slice0] yMax]}]]
foreach channel $channels {
  if {$channel < 0 || [micron $channel] > 12.0} {
    puts "Error: a channel of [micron $channel] um"
    incr errors
  }
}

# Pins still where the floorplan put them
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "FIRM" && [$bpin getPlacementStatus] ne "LOCKED" && [$bpin getPlacementStatus] ne "FIXED"} {
      incr moved
    }
  }
}
if {$moved > 0} {
  puts "Error: $moved pins are not fixed"
  incr errors
}

# Utilization over the spine
set bank_area 0.0
foreach inst [instances_of fakeram_256x64] {
  set master [$inst getMaster]
  set bank_area [expr {$bank_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set spine_area [expr {$spine_width * ([micron [$die dy]] - 2 * $edge_width)}]
set utilization [expr {($cell_area + $tap_area + $bank_area) / $spine_area}]

report_to top_check.txt {
  puts [format "Die %.3f x %.3f um, spine %.3f um wide, %.1f um2" [micron [$die dx]] [micron [$die dy]] \
    $spine_width $spine_area]
  puts [format "Spine: %d cells %.1f um2, taps %.1f um2, banks %.1f um2" $cells $cell_area $tap_area $bank_area]
  puts [format "Spine utilization %.1f%%, target %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $utilization_target}]]
  puts "Cells outside the spine: $outside, unplaced: $unplaced, loose pins: $moved"
}
if {$utilization > $utilization_target} {
  puts [format "Warning: spine utilization %.1f%% is above the %.0f%% target" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_target}]]
}
if {$errors > 0} {
  puts "Error: $errors placement checks failed"
  exit 1
}
puts "Top placement checks passed"
