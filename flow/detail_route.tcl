# Detailed route

source flow/common.tcl

read_db $::env(BUILD_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
  error "no global routes in 5_1_grt.odb"
}
set clock_layer $::min_routing_layer
if {[info exists ::clock_min_routing_layer]} {
  set clock_layer $::clock_min_routing_layer
}
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $clock_layer-$::max_routing_layer

detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
save 5_2_route

# Stop on any violation that the router reports at its end
set report [open $::env(REPORT_DIR)/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations left: $violations"
if {$violations} {
  error "detailed route left $violations violations, see $::env(REPORT_DIR)/5_2_route_drc.rpt"
}
