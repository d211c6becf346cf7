# Top level, scan shift

# Shift clocks, still asynchronous to each other
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 36 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Hold the unit in shift: scan enable on, internal resets held off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
if {!([info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# The slice's timing view gives each output one arc, the late arrival of its
# register, which at SS is about 5% after the early one with no derate
# (695.6 against 654.3 ps from the clock pin on evict_data[232], run r29).
# Its early arcs therefore take a further 5%, so that hold at the top is
# timed from the slice's early clock, as it is in flat timing.
set slice_views [get_lib_cells -quiet */rop_slice]
if {[llength $slice_views]} {
  set_timing_derate -early -cell_delay 0.90 $slice_views
}

# Every port at 40% of the shift period, from its domain's mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set reg_side [at_mean_arrival clk_reg]
set port_budget [expr {0.4 * 10000}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[2]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[2]}]
set core_inputs [get_ports {quad_valid quad_data[*] l2_rd_credit l2_rd_rsp_* l2_wr_credit scan_en test_mode scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {quad_ready l2_rd_req_* l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_wr_last l2_link_up scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_side -max $port_budget $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $port_budget $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$reg_side -max $port_budget $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max $port_budget $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs

# Raw resets, each only into its own synchronizer
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# The reset pins are asynchronous and enter two-flop synchronizers: bound the
# wire to the first stage by one core period instead of a cycle check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_core_n rst_reg_n}]

# A synchronizer takes any arrival, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The two shift clocks stay asynchronous, and the register handshake still
# crosses through synchronizers: bound every crossing by one core period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The same crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
