set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low for functional timing. The layout flow sets FRC_SCAN_FREE to leave it
# free, so that placement and repair also see the shift paths.
if {![info exists ::env(FRC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# load-store write port
set ls_inputs [get_ports {ls_valid ls_addr[*] ls_quad[*] ls_mask[*] ls_data[*]}]
set_input_delay {*}$core -max 410 $ls_inputs
set_input_delay {*}$core -min 0 $ls_inputs
set_output_delay {*}$core -max 410 [get_ports ls_ready]
set_output_delay {*}$core -min 0 [get_ports ls_ready]

# l2 read, write and link
set l2_inputs [get_ports {l2rd_req_credit l2rd_rsp_valid l2rd_rsp_tag[*] l2rd_rsp_data[*] l2wr_credit}]
set l2_outputs [get_ports {l2rd_req_valid l2rd_req_addr[*] l2rd_req_tag[*] l2wr_valid l2wr_addr[*] l2wr_data[*] l2_link_up}]
set_input_delay {*}$core -max 455 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 455 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# apb, 40% of pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan, each chain on its own clock
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 364 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max 364 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# reset inputs
# rst_n and presetn are asynchronous and enter through two-flop synchronizers, so they are
# bounded at one core period and have no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# pclk and clk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# held stable while a synchronized request is seen, so the wires are bounded at one core
# period and have no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
