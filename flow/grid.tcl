# Taps and power grid

source flow/common.tcl

read_db $::env(BUILD_DIR)/2_3_scan.odb

# Taps by the platform's recipe, rows cut one halo around each macro
set ::env(TAP_CELL_NAME) $::env(TAP_CELL)
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Rails on M1 and M2, straps on M5 and M6, macro pins joined from M5
source $::env(PDN_TCL)
pdngen
global_connect

# Stop on any supply pin left off a net, then on any cell, tap or macro off the grid
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.txt
  puts "check_power_grid $net is clean"
}

# Grid stays within the level's layers
set top_layer [[ord::get_db_tech] findLayer $max_routing_layer]
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        error "$net has a wire on [$layer getName], above $max_routing_layer"
      }
    }
  }
}

save 2_4_grid
