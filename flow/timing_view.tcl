# Timing view of one corner for the level above

source flow/common.tcl

# One corner in this session, and ports without a driving cell, which
# write_timing_model would otherwise count into every arc
set corner $::env(VIEW_CORNER)
set ::env(SDC_NO_DRIVER) 1
read_db $::env(BUILD_DIR)/3_place.odb
read_timing $corner
read_constraints
set_parasitics
estimate_parasitics -placement

set path $::env(VIEW_DIR)/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $path
puts "wrote $path"
