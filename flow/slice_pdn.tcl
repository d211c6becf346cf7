# Slice power grid

# Tie every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2 and straps on M5 and M6, whose M6 straps become the pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset spacing} $slice_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Find the banks by query, as every block placed in the slice
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [[$inst getMaster] getName]
  }
}
set banks [lsort -unique $banks]
puts "slice_pdn: bank cells [join $banks {, }]"

# Strap each bank's M4 supply rails on M5. The core's straps stop one halo
# short of the bank, where the rows stop too.
set halo [list $macro_halo 0 $macro_halo 0]
define_pdn_grid -macro -name bank -cells $banks -voltage_domains CORE -halo $halo
foreach {layer width pitch offset spacing} $bank_straps {
  add_pdn_stripe -grid bank -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing -snap_to_grid
}
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
