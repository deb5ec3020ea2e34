# ORU hand-off constraints, functional mode

# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
set_propagated_clock [all_clocks]

# mode
# Functional mode holds the scan controls inactive and the BIST controller
# off. The BIST procedure changes bist_mode while the core runs, so its pin
# stays a timed input, and the controller's state flops carry the case value
# instead (every one of them is low at reset, the off state).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_bist.state_q*/Q}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# reference registers
# The budgets count from the mean clock arrival at the registers. Each is set
# against the clock pin of the register nearest that mean at the corner that
# is loaded, as flow/scripts/handoff_reference.tcl finds it on the final
# layout. On run p4's layout the mean arrival of core_clk is 2.023 ns after
# the port at the slow corner, 1.278 ns at typical and 0.853 ns at fast, and
# that of hclk 0.457, 0.285 and 0.189 ns. Where the block is timed by its
# Liberty model, which has no inner pins, count the budgets from these
# arrivals instead.
if {[llength [get_libs -quiet sg13g2_stdcell_fast_*]]} {
  set core_reference [get_pins {u_slice3.g_stream[3].g_present.head_q[9]$_DFFE_PP_/CLK}]
  set host_reference [get_pins {u_ahb.hrdata[16]$_DFFE_PP_/CLK}]
} elseif {[llength [get_libs -quiet sg13g2_stdcell_typ_*]]} {
  set core_reference [get_pins {u_slice3.g_stream[3].g_present.head_q[9]$_DFFE_PP_/CLK}]
  set host_reference [get_pins {u_ahb.req_write$_DFFE_PP_/CLK}]
} else {
  set core_reference [get_pins {u_slice3.g_stream[3].g_present.head_q[9]$_DFFE_PP_/CLK}]
  set host_reference [get_pins {u_ahb.req_write$_DFFE_PP_/CLK}]
}

# descriptors and free buffers
set_input_delay -clock core_clk -reference_pin $core_reference -max 3.6 [get_ports {desc_valid desc_data[*] free_ready}]
set_input_delay -clock core_clk -reference_pin $core_reference -min 0.0 [get_ports {desc_valid desc_data[*] free_ready}]
set_output_delay -clock core_clk -reference_pin $core_reference -max 3.6 [get_ports {desc_ready free_valid free_handle[*]}]
set_output_delay -clock core_clk -reference_pin $core_reference -min 0.0 [get_ports {desc_ready free_valid free_handle[*]}]

# releases and credits
set_input_delay -clock core_clk -reference_pin $core_reference -max 3.2 [get_ports {rel_credit[*]}]
set_input_delay -clock core_clk -reference_pin $core_reference -min 0.0 [get_ports {rel_credit[*]}]
set_output_delay -clock core_clk -reference_pin $core_reference -max 4.0 [get_ports {rel_valid[*] rel_data[*] rel_ready}]
set_output_delay -clock core_clk -reference_pin $core_reference -min 0.0 [get_ports {rel_valid[*] rel_data[*] rel_ready}]

# time
set_input_delay -clock core_clk -reference_pin $core_reference -max 3.2 [get_ports {time_ns[*]}]
set_input_delay -clock core_clk -reference_pin $core_reference -min 0.0 [get_ports {time_ns[*]}]

# AHB-Lite
# hresetn is released on an hclk edge, so it takes the AHB budget, and its
# recovery and removal are timed at the flops that take it directly.
set_input_delay -clock hclk -reference_pin $host_reference -max 5.0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay -clock hclk -reference_pin $host_reference -min 0.0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_output_delay -clock hclk -reference_pin $host_reference -max 5.0 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay -clock hclk -reference_pin $host_reference -min 0.0 [get_ports {hreadyout hresp hrdata[*]}]

# BIST control
set_input_delay -clock core_clk -reference_pin $core_reference -max 4.0 [get_ports {bist_mode bist_start}]
set_input_delay -clock core_clk -reference_pin $core_reference -min 0.0 [get_ports {bist_mode bist_start}]
set_output_delay -clock core_clk -reference_pin $core_reference -max 4.0 [get_ports {bist_done bist_fail}]
set_output_delay -clock core_clk -reference_pin $core_reference -min 0.0 [get_ports {bist_done bist_fail}]

# test
# Chains 0 to 14 shift on core_clk and chain 15 on hclk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock core_clk -reference_pin $core_reference -max 4.0 $core_test_inputs
set_input_delay -clock core_clk -reference_pin $core_reference -min 0.0 $core_test_inputs
set_output_delay -clock core_clk -reference_pin $core_reference -max 4.0 $core_test_outputs
set_output_delay -clock core_clk -reference_pin $core_reference -min 0.0 $core_test_outputs
set_input_delay -clock hclk -reference_pin $host_reference -max 4.0 [get_ports {scan_in[15]}]
set_input_delay -clock hclk -reference_pin $host_reference -min 0.0 [get_ports {scan_in[15]}]
set_output_delay -clock hclk -reference_pin $host_reference -max 4.0 [get_ports {scan_out[15]}]
set_output_delay -clock hclk -reference_pin $host_reference -min 0.0 [get_ports {scan_out[15]}]

# bridge crossings
# The bridge passes a toggle through two-flop synchronizers and holds its data
# until the toggle has crossed, so both directions are bounded at one core
# period and carry no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core reset
# core_rst_n asserts and releases asynchronously into its reset synchronizer,
# so its paths get a one-period bound and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
