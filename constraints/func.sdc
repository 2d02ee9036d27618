# CORE CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Every scan mux selects its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The synchronized resets are live.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ENQUEUE
set enqueue_inputs [get_ports {enq_valid enq_flow[*] enq_len[*]}]
set_input_delay {*}$core_outside -max 455 $enqueue_inputs
set_input_delay {*}$core_outside -min 0 $enqueue_inputs
set_output_delay {*}$core_outside -max 455 [get_ports enq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports enq_ready]

# DEQUEUE
set dequeue_outputs [get_ports {deq_req_ready deq_rsp_valid deq_rsp_flow[*] deq_rsp_rank[*]}]
set_input_delay {*}$core_outside -max 364 [get_ports deq_req_valid]
set_input_delay {*}$core_outside -min 0 [get_ports deq_req_valid]
set_output_delay {*}$core_outside -max 364 $dequeue_outputs
set_output_delay {*}$core_outside -min 0 $dequeue_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN PORTS
# Each chain's ports belong to its clock. In this mode scan_en holds every scan
# mux on its functional input and nothing outside samples the scan outputs, so
# the ports get a nominal outside delay of 100 ps. They stay constrained, so a
# chain's last register still meets the period into its output.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# CLOCK DOMAIN CROSSINGS
# core_clk and fabric_clk are asynchronous. Every crossing goes through a two-flop synchronizer or a payload
# register held stable by a synchronized handshake, so the path is bounded in length and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same reason, fabric to core.
set_max_delay 900 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same reason, fabric to core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# RESETS
# The raw resets assert and release asynchronously. They clear the reset synchronizers and force the ready
# and valid outputs of their domain low, so each path is bounded in length instead of timed against a clock.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Same reason. The synchronizers time the release, so no hold or removal check applies to the raw resets.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
# The bus is in reset with the block, so nothing samples the forced ahb_hreadyout and ahb_hresp while
# fabric_rst_n is low, and neither output changes at release, when both registers still hold their reset
# values. A delay bound would leave these paths no time, since the AHB output budget is subtracted from it.
set_false_path -from [get_ports fabric_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]
