# Abstract view for the level above

source flow/common.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(LEVEL).lef
puts "wrote $::env(VIEW_DIR)/$::env(LEVEL).lef"
