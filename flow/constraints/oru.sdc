# ORU timing constraints

# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times the
# functional clocks with the test and BIST controls free, so that shift and BIST
# paths are repaired together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func bist shift}} {
  error "oru.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set host_period 40.0
} else {
  set core_period 8.0
  set host_period 10.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
switch $mode {
  func {
    # Functional mode holds the scan controls inactive and the BIST controller
    # off. The BIST procedure changes bist_mode while the core runs, so its pin
    # stays a timed input, and the controller's state flops carry the case
    # value instead (every one of them is low at reset, the off state).
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_pins {u_bist.state_q*/Q}]
  }
  bist {
    # BIST mode runs at the functional clocks with the macros on their BIST
    # ports and the functional logic held. The hold flop carries the case
    # value, so that bist_mode stays a timed input.
    set_case_analysis 1 [get_pins {u_bist.func_hold*/Q}]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Shift mode holds scan enable and test mode, which opens the clock gates and bypasses the reset synchronisers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival hclk]

# hresetn is released on an hclk edge, so it takes the AHB budget, and its
# recovery and removal are timed at the flops that take it directly.
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set host_outputs [get_ports {hreadyout hresp hrdata[*]}]

# Chains 0 to 14 shift on core_clk and chain 15 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set host_test_inputs [get_ports {scan_in[15]}]
set host_test_outputs [get_ports {scan_out[15]}]

if {$mode eq "shift"} {
  # every port in shift
  set core_inputs [get_ports {desc_valid desc_data[*] free_ready rel_credit[*] time_ns[*] bist_mode bist_start}]
  set core_outputs [get_ports {desc_ready free_valid free_handle[*] rel_valid[*] rel_data[*] rel_ready bist_done bist_fail}]
  set_input_delay {*}$core -max 10.0 [concat $core_inputs $core_test_inputs]
  set_input_delay {*}$core -min 0.0 [concat $core_inputs $core_test_inputs]
  set_input_delay {*}$host -max 10.0 [concat $host_inputs $host_test_inputs]
  set_input_delay {*}$host -min 0.0 [concat $host_inputs $host_test_inputs]
  set_output_delay {*}$core -max 10.0 [concat $core_outputs $core_test_outputs]
  set_output_delay {*}$core -min 0.0 [concat $core_outputs $core_test_outputs]
  set_output_delay {*}$host -max 10.0 [concat $host_outputs $host_test_outputs]
  set_output_delay {*}$host -min 0.0 [concat $host_outputs $host_test_outputs]
} else {
  # descriptors and free buffers
  set_input_delay {*}$core -max 3.6 [get_ports {desc_valid desc_data[*] free_ready}]
  set_input_delay {*}$core -min 0.0 [get_ports {desc_valid desc_data[*] free_ready}]
  set_output_delay {*}$core -max 3.6 [get_ports {desc_ready free_valid free_handle[*]}]
  set_output_delay {*}$core -min 0.0 [get_ports {desc_ready free_valid free_handle[*]}]

  # releases and credits
  set_input_delay {*}$core -max 3.2 [get_ports {rel_credit[*]}]
  set_input_delay {*}$core -min 0.0 [get_ports {rel_credit[*]}]
  set_output_delay {*}$core -max 4.0 [get_ports {rel_valid[*] rel_data[*] rel_ready}]
  set_output_delay {*}$core -min 0.0 [get_ports {rel_valid[*] rel_data[*] rel_ready}]

  # time
  set_input_delay {*}$core -max 3.2 [get_ports {time_ns[*]}]
  set_input_delay {*}$core -min 0.0 [get_ports {time_ns[*]}]

  # AHB-Lite
  set_input_delay {*}$host -max 5.0 $host_inputs
  set_input_delay {*}$host -min 0.0 $host_inputs
  set_output_delay {*}$host -max 5.0 $host_outputs
  set_output_delay {*}$host -min 0.0 $host_outputs

  # BIST control
  set_input_delay {*}$core -max 4.0 [get_ports {bist_mode bist_start}]
  set_input_delay {*}$core -min 0.0 [get_ports {bist_mode bist_start}]
  set_output_delay {*}$core -max 4.0 [get_ports {bist_done bist_fail}]
  set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail}]

  # test
  set_input_delay {*}$core -max 4.0 $core_test_inputs
  set_input_delay {*}$core -min 0.0 $core_test_inputs
  set_output_delay {*}$core -max 4.0 $core_test_outputs
  set_output_delay {*}$core -min 0.0 $core_test_outputs
  set_input_delay {*}$host -max 4.0 $host_test_inputs
  set_input_delay {*}$host -min 0.0 $host_test_inputs
  set_output_delay {*}$host -max 4.0 $host_test_outputs
  set_output_delay {*}$host -min 0.0 $host_test_outputs
}

# bridge crossings
# The bridge passes a toggle through two-flop synchronisers and holds its data
# until the toggle has crossed, so both directions are bounded at one core
# period and carry no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# static test controls
if {$mode eq "flow"} {
  # Scan enable and test mode are held in every signed-off mode. The flow
  # therefore times no path that starts at them, while paths through the
  # scan and test multiplexers stay timed.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# core reset
# core_rst_n asserts and releases asynchronously, into its reset synchroniser
# or in test mode straight to the flops, so its paths get a one-period bound
# and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
