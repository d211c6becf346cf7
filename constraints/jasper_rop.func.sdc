# Top level, functional mode

# Core clock in ps; revision B0 sets CORE_PERIOD to 1200
set core_period 1250
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 36 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock, asynchronous to clk_core
set reg_period 20000
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 36 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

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

# Budgets from the mean clock arrival of each domain
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set reg_side [at_mean_arrival clk_reg]

# Quad input
set quad_budget [expr {0.45 * $core_period}]
set_input_delay {*}$core_side -max $quad_budget [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core_side -max $quad_budget [get_ports quad_ready]
set_output_delay {*}$core_side -min 0 [get_ports quad_ready]

# L2 read and write channels
set l2_budget 600
set_input_delay {*}$core_side -max $l2_budget [get_ports {l2_rd_credit l2_rd_rsp_* l2_wr_credit}]
set_input_delay {*}$core_side -min 0 [get_ports {l2_rd_credit l2_rd_rsp_* l2_wr_credit}]
set_output_delay {*}$core_side -max $l2_budget [get_ports {l2_rd_req_* l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_wr_last l2_link_up}]
set_output_delay {*}$core_side -min 0 [get_ports {l2_rd_req_* l2_wr_valid l2_wr_addr[*] l2_wr_data[*] l2_wr_last l2_link_up}]

# Register port
set reg_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$reg_side -max $reg_budget [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_side -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_side -max $reg_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan: chain 2 runs on clk_reg, every other chain on clk_core
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$reg_side -max [expr {0.4 * $reg_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$reg_side -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$reg_side -max [expr {0.4 * $reg_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$reg_side -min 0 [get_ports {scan_out[2]}]

# Scan enable and test mode, against the faster clock
# Their clk_reg loads are then bounded by the crossing's maximum delay below.
set_input_delay {*}$core_side -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode}]

# Hold scan enable and test mode low: they are static in functional use, and
# the shift mode times them at 10 ns. Left free, their 8,000 loads across the
# spine and into the slices' own enable trees cannot settle in 40% of 1.25 ns.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Raw resets, each only into its own synchronizer
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# The reset pins are asynchronous and enter two-flop synchronizers: bound the
# wire to the first stage by one core period instead of a cycle check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]

# A synchronizer takes any arrival, so the reset pins have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The register handshake crosses between the asynchronous clocks through
# synchronizers, and its data stays steady until the synchronized request or
# acknowledge arrives: bound every crossing by one core period, so that the
# bits of a word arrive together within the synchronizers' two cycles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The same crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
