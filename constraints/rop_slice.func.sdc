# Slice partition, functional mode

# Core clock in ps; revision B0 sets CORE_PERIOD to 1200
set core_period 1250
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 36 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Port drivers and loads
# The timing views for the top are written without the driver, since
# write_timing_model would count it into every arc.
if {!([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every port is registered in the slice and at the top, with up to 150 um
# of wire between, so each side takes half of the period.
set port_budget [expr {0.5 * $core_period}]

# Quad input
set_input_delay {*}$outside -max $port_budget [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]

# Fill request and response
set_input_delay {*}$outside -max $port_budget [get_ports {fill_req_ready fill_rsp_*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_req_ready fill_rsp_*}]
set_output_delay {*}$outside -max $port_budget [get_ports {fill_req_valid fill_req_tile[*] fill_req_surface}]
set_output_delay {*}$outside -min 0 [get_ports {fill_req_valid fill_req_tile[*] fill_req_surface}]

# Evict
set_input_delay {*}$outside -max $port_budget [get_ports evict_ready]
set_input_delay {*}$outside -min 0 [get_ports evict_ready]
set_output_delay {*}$outside -max $port_budget [get_ports {evict_valid evict_tile[*] evict_surface evict_state[*] evict_line[*] evict_data[*] evict_last}]
set_output_delay {*}$outside -min 0 [get_ports {evict_valid evict_tile[*] evict_surface evict_state[*] evict_line[*] evict_data[*] evict_last}]

# Configuration, commands and status
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n cfg_* cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_* cmd_*}]
set_output_delay {*}$outside -max $port_budget [get_ports {slice_idle perf_*}]
set_output_delay {*}$outside -min 0 [get_ports {slice_idle perf_*}]

# Scan chain ports are timed in this mode too
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Hold scan enable and test mode low: both are static in functional use,
# and the shift mode times them at 10 ns. Left free, they reach every clock
# gate's enable, which is clocked about 260 ps ahead of the registers.
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
