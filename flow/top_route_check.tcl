# Congestion check of the top

source flow/common.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
read_timing {ss}
set_parasitics

# Route with the flow's track reduction and keep the overflow, which the
# flow's own global route stops on. The constraints are not read, so the
# clock nets take M2 to M7 like every other net.
set iterations [expr {[info exists ::env(CHECK_ITERATIONS)] ? $::env(CHECK_ITERATIONS) : 3}]
set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $layer_adjustment
global_route -verbose -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $::env(REPORT_DIR)/5_0_congestion.rpt
save 5_0_route_check
