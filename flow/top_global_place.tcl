# Top-level global placement

source flow/top_common.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
set block [ord::get_db_block]
read_timing {ss ff}
apply_dont_use
read_constraints
check_constraints
set_parasitics

# Set the density a tenth above the cells' share of the spine's rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [micron [$box dx]] * [micron [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
}

# Fence the cells that serve the north slices, the banks and the register port
# north of the line, so that the spine's own nets cross it as seldom as the
# data flow allows. The density then follows the fuller side.
set region_share 0.0
set placement_options {}
if {$north_fence} {
  source flow/top_regions.tcl

  # Drop the timing-driven buffers, which could not join the fence and would
  # all land south of the line; repair in placement adds them again
  set placement_options {-keep_resize_below_overflow 0}
}
set density [expr {min(0.95, max(0.60, $cell_area / $row_area + 0.10, $region_share + 0.10))}]
puts [format "Cells %.1f um2 on %.1f um2 of rows, density %.2f" $cell_area $row_area $density]

# Timing-driven and routability-driven, in the spine's rows around the fixed slices, banks and pins
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1 {*}$placement_options
estimate_parasitics -placement

# Drop the fence, which only guides global placement, so that repair, the
# clock tree and legalization may use any row
if {$north_fence} {
  odb::dbPowerDomain_destroy $domain
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

report_to 3_1_global.txt {
  report_design_area
  foreach {corner check kind} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $kind $corner \
      [expr {min(0.0, [sta::worst_slack_scene $scene $check]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
  }
}

save 3_1_global
