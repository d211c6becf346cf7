# Top-level power grid and pins

source flow/top_common.tcl
source flow/top_pins.tcl
read_db $::env(BUILD_DIR)/2_3_scan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine, and the die's straps from M7 up, fed on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} [concat $spine_straps $die_straps] {
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Double the M7 straps over the slices and drop them onto the slices' M6 straps
define_pdn_grid -macro -name slice -cells rop_slice -voltage_domains CORE -halo {0 0 0 0}
foreach {layer width pitch offset} $slice_straps {
  add_pdn_stripe -grid slice -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}]
}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slice -layers {M7 M8}

# Strap the banks' M4 rails on M5 and tie them to the spine's M6
define_pdn_grid -macro -name bank -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid bank -layer M5 -width 0.12 -pitch 2.16 -offset 0.54 -spacing 0.96
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# Place the ports from the pin order on tracks that the straps leave free
lassign [placed_spine] spine_x0 spine_x1
lassign [match_ports [read_pin_order $::env(PIN_ORDER) south] [read_pin_order $::env(PIN_ORDER) north]] south north
set report [open $::env(REPORT_DIR)/2_4_pins.txt w]
puts $report [format "%-6s %8s %8s %8s %10s" Layer Tracks Free Slots "Pitch um"]
set south_keepouts [grid_keepouts $spine_x0 $spine_x1 south]
place_edge_pins south $south [edge_slots $spine_x0 $spine_x1 $south_keepouts $report]

# Keep the north pins on M3 and M5 clear of the banks below them
set north_keepouts [grid_keepouts $spine_x0 $spine_x1 north]
foreach inst [instances_of fakeram_256x64] {
  set box [$inst getBBox]
  dict lappend north_keepouts M3 [list [micron [$box xMin]] [micron [$box xMax]]]
  dict lappend north_keepouts M5 [list [micron [$box xMin]] [micron [$box xMax]]]
}
place_edge_pins north $north [edge_slots $spine_x0 $spine_x1 $north_keepouts $report]
close $report

set errors [check_edge_pins south $south $spine_x0 $spine_x1 $south_keepouts]
incr errors [check_edge_pins north $north $spine_x0 $spine_x1 $north_keepouts]
if {$errors > 0} {
  puts "Error: $errors pin placement errors"
  exit 1
}

# Stop on any cell, tap or macro off its supply
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.txt
  puts "check_power_grid $net is clean"
}

save 2_4_grid
