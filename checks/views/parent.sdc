set_units -time ps -capacitance fF

# clocks from the parent's ports
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]

# variation
# The block's Liberty holds its checks with this derate, but its delays and clock tree without
# it, so the parent derates the block's cell like any other.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core ports
set core_inputs [get_ports {ls_valid ls_addr[*] ls_quad[*] ls_mask[*] ls_data[*] l2rd_req_credit l2rd_rsp_valid
                            l2rd_rsp_tag[*] l2rd_rsp_data[*] l2wr_credit rst_n scan_in[0] scan_in[1] scan_in[2]
                            scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {ls_ready l2rd_req_valid l2rd_req_addr[*] l2rd_req_tag[*] l2wr_valid l2wr_addr[*]
                             l2wr_data[*] l2_link_up scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs

# apb ports and chain 15
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay 0 -clock pclk $apb_inputs
set_output_delay 0 -clock pclk $apb_outputs

# asynchronous resets
# rst_n and presetn enter through two-flop synchronizers, so their hold is not checked.
set_false_path -hold -from [get_ports {rst_n presetn}]
