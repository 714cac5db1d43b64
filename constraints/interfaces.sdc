# kura-fcrx interfaces

# drive and load at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# ingress stream
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set ingress_out [get_ports s_axis_tready]
set_input_delay {*}$core_outside -max 350 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 350 $ingress_out
set_output_delay {*}$core_outside -min 0 $ingress_out

# egress stream
set egress_in [get_ports m_axis_tready]
set egress_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 500 $egress_in
set_input_delay {*}$core_outside -min 0 $egress_in
set_output_delay {*}$core_outside -max 500 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# timing error port
set error_in [get_ports {err_data[*] err_valid}]
set error_out [get_ports err_ready]
set_input_delay {*}$core_outside -max 550 $error_in
set_input_delay {*}$core_outside -min 0 $error_in
set_output_delay {*}$core_outside -max 550 $error_out
set_output_delay {*}$core_outside -min 0 $error_out

# configuration port
set config_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set config_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 900 $config_in
set_input_delay {*}$axil_outside -min 0 $config_in
set_output_delay {*}$axil_outside -max 900 $config_out
set_output_delay {*}$axil_outside -min 0 $config_out

# scan chains: chain 0 holds the axil_clk flops, chains 1 to 15 the core_clk flops
set_input_delay {*}$axil_outside -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axil_outside -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[0]}]
set scan_core_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 300 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 300 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out

# test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 300 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# The reset inputs are asserted asynchronously and released through each domain's
# synchronizer, so only a bound on their wires and buffers is timed. In test mode the
# bound also covers the bypass into the register data pins and the ready outputs.
set reset_ports [get_ports {core_rst_n axil_rst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports

# In functional mode every port ready and valid falls from registers, gated by its
# domain's synchronized reset, so no path runs from a reset port to an output. Where
# test_mode is 1 or free, the bypass lets each reset port lower them through the gate at
# each port. The outside block sees that within its own output budget, so this bound is
# the mode's reset bound plus the largest output budget (900 ps on AXI4-Lite).
if {$reset_bypass_to_ports} {
    set reset_to_port_bound [expr {$reset_bound + 900}]
    set_max_delay $reset_to_port_bound -ignore_clock_latency -from $reset_ports -to [all_outputs]
}

# Reset assertion has no hold relation to either clock; the synchronizers take care of release.
set_false_path -hold -from $reset_ports

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their arcs get 10% either way:
# the delays 0.90 early and 1.10 late, and the setup and hold checks 1.10 (the early check
# derate scales the hold check, the late one the setup check).
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells
