# Top-level floorplan

source flow/top_common.tcl
source flow/top_pins.tcl
read_physical
read_verilog $::env(TOP_NETLIST)
link_design jasper_rop
set block [ord::get_db_block]
set geometry [top_geometry]
puts [format "Spine demand %.1f um2 with repair growth, %.3f um wide at the target, set by its %s" \
  [dict get $geometry demand] [dict get $geometry area_width] [dict get $geometry set_by]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [dict get $geometry die_width] [dict get $geometry die_height]] \
  -core_area [dict get $geometry core]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices, found by name under their master
set slices [instances_of rop_slice]
if {[llength $slices] != 4} {
  puts "Error: [llength $slices] rop_slice instances, expected 4"
  exit 1
}
dict for {name site} [dict get $geometry slice_sites] {
  lassign $site x y orientation
  set inst [find_slice $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Slice %s at %.3f %.3f %s" [$inst getName] [micron [$box xMin]] [micron [$box yMin]] [$inst getOrient]]
}

# Stack the tile-status banks at the north end of the spine, clear of the slices' pin fields
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 2} {
  puts "Error: [llength $banks] fakeram_256x64 instances, expected 2"
  exit 1
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set bank_x [expr {[dict get $geometry spine_x0] + ([dict get $geometry spine_width] - $bank_width) / 2.0}]
set bank_top [expr {[dict get $geometry die_height] - $edge_width - $bank_north_gap}]

# Face bank0's pins west and bank1's east, so that each side's corridor serves one bank
foreach name {u_bank1 u_bank0} orientation {MY R0} {
  set matches {}
  foreach inst $banks {
    if {[regexp "u_tile_status\[./\]${name}(\[./\]|\$)" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    puts "Error: [llength $matches] banks match $name"
    exit 1
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $bank_x [expr {$bank_top - $bank_height}]] -orientation $orientation
  $inst setPlacementStatus FIRM
  set bank_top [expr {$bank_top - $bank_height - $bank_gap}]
  set box [$inst getBBox]
  puts [format "Bank %s at %.3f %.3f %s" [$inst getName] [micron [$box xMin]] [micron [$box yMin]] [$inst getOrient]]
}

# Check that every macro pin lies on a track of its layer
set off_track 0
foreach inst [concat $slices $banks] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -exact -integer $tracks $center] < 0} {
        incr off_track
      }
    }
  }
}
puts "Macro pins off track: $off_track"
if {$off_track > 0} {
  puts "Error: $off_track macro pins off track"
  exit 1
}

# Keep rows in the spine only, clear of the macros
set row_x0 [dbu [expr {[dict get $geometry spine_x0] + $row_halo}]]
set row_x1 [dbu [expr {[dict get $geometry spine_x1] - $row_halo}]]
set core_origin [dbu [lindex [dict get $geometry core] 0]]
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set first_site [expr {($row_x0 - $core_origin + $site_step - 1) / $site_step}]
set sites [expr {($row_x1 - $core_origin) / $site_step - $first_site}]
foreach row [$block getRows] {
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$core_origin + $first_site * $site_step}] $y $orientation HORIZONTAL $sites $site_step
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
puts "Rows in the spine: [llength [$block getRows]] of $sites sites or fewer"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Check the pin order against the netlist's ports, placed once the grid stands
lassign [match_ports [read_pin_order $::env(PIN_ORDER) south] [read_pin_order $::env(PIN_ORDER) north]] south north
puts "Ports: [llength $south] south, [llength $north] north"

# Measure the channels and the spine
set boxes [dict create]
foreach index {0 1 2 3} {
  dict set boxes $index [[find_slice u_slice$index] getBBox]
}
set die [$block getDieArea]
set channels [dict create \
  "S0 to S2" [micron [expr {[[dict get $boxes 0] yMin] - [[dict get $boxes 2] yMax]}]] \
  "S1 to S3" [micron [expr {[[dict get $boxes 1] yMin] - [[dict get $boxes 3] yMax]}]] \
  "west edge" [micron [[dict get $boxes 0] xMin]] \
  "east edge" [micron [expr {[$die xMax] - [[dict get $boxes 1] xMax]}]] \
  "south edge" [micron [[dict get $boxes 2] yMin]] \
  "north edge" [micron [expr {[$die yMax] - [[dict get $boxes 0] yMax]}]]]
set spine_measured [micron [expr {[[dict get $boxes 1] xMin] - [[dict get $boxes 0] xMax]}]]

# Sum cells, taps and banks over the spine's area
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set bank_area [expr {2 * $bank_width * $bank_height}]
set spine_area [expr {$spine_measured * [micron [expr {[$die yMax] - 2 * [dbu $edge_width]}]]}]

set report [open $::env(REPORT_DIR)/2_1_floorplan.txt w]
puts $report [format "Die: %.3f x %.3f um" [micron [$die dx]] [micron [$die dy]]]
puts $report [format "Slice: %.3f x %.3f um" [dict get $geometry slice_width] [dict get $geometry slice_height]]
puts $report [format "Spine: %.3f um wide, %.1f um2" $spine_measured $spine_area]
puts $report [format "Spine width set by its %s: %.3f um for the wires, %.3f um for %.1f um2 of grown scan cells and banks at %.0f%%" \
  [dict get $geometry set_by] $spine_target [dict get $geometry area_width] [dict get $geometry demand] [expr {100 * $utilization_target}]]
set too_wide 0
dict for {name width} $channels {
  puts $report [format "Channel %s: %.3f um" $name $width]
  if {$width > 12.0 || $width < 0.0} {
    incr too_wide
  }
}
puts $report [format "Spine cells: %.1f um2, taps %.1f um2, banks %.1f um2" $cell_area $tap_area $bank_area]
puts $report [format "Spine utilization before placement: %.1f%%" \
  [expr {100.0 * ($cell_area + $tap_area + $bank_area) / $spine_area}]]
close $report
puts [exec cat $::env(REPORT_DIR)/2_1_floorplan.txt]
if {$too_wide > 0} {
  puts "Error: $too_wide channels outside 0 to 12 um"
  exit 1
}

save 2_1_floorplan
