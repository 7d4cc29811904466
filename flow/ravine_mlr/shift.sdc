# ravine_mlr constraints, scan shift mode

# Reset assertion
# OpenSTA leaves the preset and clear arcs out by default. In shift the
# resets come from their pins through the synchronizers' bypass, timed from
# their input delays, and the clear through each flip-flop's Q to what it
# feeds is timed with them.
# The flow's repair stages leave the clear arcs out (flow_clear_arcs_off)
if {![info exists ::flow_clear_arcs_off] || !$::flow_clear_arcs_off} {
  set ::sta_preset_clear_arcs_enabled 1
}

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports s_axi_aclk]

# The outside divider still sits between the two clock pins, so axi_clk keeps
# its 0 to 0.4 ns lag behind clk.
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.4 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift: scan muxes on the chain, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Ports of the AXI domain
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready s_axi_aresetn}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Core domain ports, reset and scan pins included
set core_inputs [get_ports {fmt*_compare_high[*] fmt*_compare_low[*] fill_valid fill_address[*] fill_data[*]
                            rst_n scan_in[*]}]
set core_outputs [get_ports {fmt*_drive[*] fmt*_enable[*] fill_ready scan_out[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
