# ravine_site, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]
# Test drives the resets through the synchronizer bypass
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set inputs [all_inputs -no_clocks]
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.06 [all_outputs]

# Port budgets
# At this period every input shares one setup budget and every output
# another, from the worst figure of any group. Hold budgets go by group.
# Each is that figure on release 1.2's changed top (top-eco-4) plus 0.36 ns
# in setup, or less 0.19 ns in hold, rounded outward to 0.05 ns, and a hold
# budget above zero stays at zero.
# top-eco-4: 13.768 in (scan_in), 12.401 out (scan_out), hold -0.386 (fmt_drive), 0.003 (scan_out), 0.046 (rejoin_active)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set timed_inputs [get_ports {scan_in[*] fmt_compare_* line_request_ready line_response_* rejoin_release csr_valid csr_write csr_address[*] csr_write_data[*]}]
set formatter_out [get_ports {fmt_drive[*] fmt_enable[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set rejoin_out [get_ports {rejoin_waiting rejoin_active}]
set other_outputs [get_ports {line_request_valid line_request_address[*] line_request_tag[*]
                              csr_ready csr_read_data[*] csr_error}]
set_input_delay {*}$outside -max 14.15 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 12.8 [concat $formatter_out $scan_out_ports $rejoin_out $other_outputs]
set_output_delay {*}$outside -min -0.6 $formatter_out
set_output_delay {*}$outside -min -0.2 $scan_out_ports
set_output_delay {*}$outside -min -0.15 $rejoin_out
set_output_delay {*}$outside -min 0.0 $other_outputs

# Reset
# rst_n is asynchronous and reaches every reset pin through the bypass in
# this mode. The bound covers its buffer tree across the site (3.9 ns) up to
# the reset pins, and the removal check is left to test, which holds rst_n
# steady while the clock runs. The zero input delay only gives the bound its
# start, so it names the clock alone: a reference pin would add the tree's
# latency. The clear from each reset pin through Q (OpenSTA leaves preset and
# clear arcs out by default) is bounded by the 40 ns shift cycle instead.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set reset_pins [get_pins [get_fanout -from [get_ports rst_n] -endpoints_only -flat] -filter "lib_pin_name == RESET_B"]
# The flow's repair stages leave the clear arcs out (flow_clear_arcs_off)
if {![info exists ::flow_clear_arcs_off] || !$::flow_clear_arcs_off} {
  set ::sta_preset_clear_arcs_enabled 1
}
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# Reset pins themselves keep the tree's bound
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
# Clear paths past the reset pins
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -through $reset_pins
set_false_path -hold -from [get_ports rst_n]
