# Top-level static drop estimate

source flow/top_common.tcl
read_db $::env(BUILD_DIR)/3_place.odb
read_timing {ss}
read_constraints
set_parasitics

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
estimate_parasitics -placement

# Load the banks and slices, whose views carry no power, with their planned power
set_power_activity -global -activity 0.1
foreach inst [instances_of fakeram_256x64] {
  set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 -corner ss
}
foreach inst [instances_of rop_slice] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) * 1e-3}] -corner ss
}
report_to 4_ir_power.txt {
  report_power -scene ss
}

# Feed each net over its M9 pins at the slow corner's supply
foreach {net voltage} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner ss
  analyze_power_grid -net $net -corner ss -voltage_file $::env(REPORT_DIR)/4_ir_$net.csv \
    -error_file $::env(REPORT_DIR)/4_ir_$net.errors
}
