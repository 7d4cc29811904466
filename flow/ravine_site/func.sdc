# ravine_site, functional mode

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls held off
# The flow sets flow_scan_enable_free so that scan_enable stays free there,
# which lets hold repair see the shift paths at the functional period.
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
  # Shift is off in functional mode
  set_case_analysis 0 [get_ports scan_enable]
}
# The reset synchronizer is in use in functional mode
set_case_analysis 0 [get_ports scan_mode]

# Reset assertion
# The synchronizer asserts the reset on a clock edge, so the clear from each
# flip-flop's reset pin through Q to what it feeds is an ordinary path of
# clk, and we time it (OpenSTA leaves preset and clear arcs out by default).
# A register that the same reset clears is still held at the next edge,
# because the reset is registered and its release is checked by removal, and
# the registers cleared on the path hold still at that edge too. A clear
# path that ends at such a register therefore has two cycles for setup and
# keeps its hold check at the launch edge. The cleared registers are found
# before the arcs are enabled, as the reset pins that the synchronizer fans
# out to.
set reset_pins [get_pins [get_fanout -from [get_pins {u_reset_sync.stage[1]$_DFF_P_/Q}] -endpoints_only -flat] -filter "lib_pin_name == RESET_B"]
set reset_cleared [get_pins -of_objects [get_cells -of_objects $reset_pins] -filter "direction == input && lib_pin_name != RESET_B && lib_pin_name != CLK"]
# A clock gate whose gated registers the same reset all clears is in the
# same position: at the next edge those registers stay cleared whatever
# their clock does, so a clear path to its enable has two cycles as well.
# The gated registers are the clock pins that the gate's output reaches; a
# gate with any other load keeps one cycle.
set reset_cells [dict create]
foreach pin $reset_pins {
  dict set reset_cells [regsub {/[^/]*$} [get_full_name $pin] {}] 1
}
set reset_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
  set clocked [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -flat]
  set held [expr {[llength $clocked] > 0}]
  foreach pin $clocked {
    if {![dict exists $reset_cells [regsub {/[^/]*$} [get_full_name $pin] {}]]} {
      set held 0
      break
    }
  }
  if {$held} {
    lappend reset_gates [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  }
}
# The flow's repair stages leave the clear arcs out (flow_clear_arcs_off)
if {![info exists ::flow_clear_arcs_off] || !$::flow_clear_arcs_off} {
  set ::sta_preset_clear_arcs_enabled 1
}
# Two cycles into the registers that the same reset clears and their gates
set_multicycle_path 2 -setup -through $reset_pins -to [concat $reset_cleared $reset_gates]
# Their hold check stays at the launch edge
set_multicycle_path 1 -hold -through $reset_pins -to [concat $reset_cleared $reset_gates]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The top drives every input from a repeater or its clock trunk. Timing views
# are written without drivers, because write_timing_model would add the clock
# driver to every arc.
set inputs [all_inputs -no_clocks]
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
# About 300 um of Metal4 to the top's first repeater (50 fF) and its input
set_load 0.06 [all_outputs]

# Port budgets
# Times are counted at the site's pins from the mean clock arrival of its
# registers. Each budget is the worst figure of its group on release 1.2's
# changed top (top-eco-4) plus 0.36 ns in setup, or less 0.19 ns in hold,
# rounded outward to 0.05 ns. A hold budget that would come out above zero
# stays at zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Formatter
# The outputs' hold figure is worst at the slow corner (-0.422 ns), and its
# budget also applies at fast, where the top needs only -0.214 ns.
set formatter_in [get_ports {fmt_compare_high[*] fmt_compare_low[*]}]
set formatter_out [get_ports {fmt_drive[*] fmt_enable[*]}]
set_input_delay {*}$outside -max 5.4 $formatter_in
set_input_delay {*}$outside -min 0.0 $formatter_in
set_output_delay {*}$outside -max 3.65 $formatter_out
set_output_delay {*}$outside -min -0.65 $formatter_out

# Line fetch
set fetch_in [get_ports {line_request_ready line_response_*}]
set fetch_out [get_ports {line_request_valid line_request_address[*] line_request_tag[*]}]
set_input_delay {*}$outside -max 4.15 $fetch_in
set_input_delay {*}$outside -min 0.0 $fetch_in
set_output_delay {*}$outside -max 4.5 $fetch_out
set_output_delay {*}$outside -min 0.0 $fetch_out

# Register bus
# The parts keep budgets of their own, because the top reaches them through
# different wires and csr_error also clears all 32 bits of the bridge's read
# data.
set request_in [get_ports {csr_valid csr_write}]
set address_in [get_ports {csr_address[*]}]
set write_data_in [get_ports {csr_write_data[*]}]
set error_out [get_ports csr_error]
set answer_out [get_ports {csr_ready csr_read_data[*]}]
set_input_delay {*}$outside -max 4.25 $request_in
set_input_delay {*}$outside -max 4.25 $address_in
set_input_delay {*}$outside -max 4.6 $write_data_in
set_input_delay {*}$outside -min 0.0 [concat $request_in $address_in $write_data_in]
set_output_delay {*}$outside -max 6.35 $error_out
set_output_delay {*}$outside -max 6.45 $answer_out
set_output_delay {*}$outside -min 0.0 [concat $error_out $answer_out]
# The top takes the answers only into registers that its core reset clears,
# and the site's reset is that core reset synchronized again: it asserts two
# cycles after the core reset and is released two cycles after it, and
# rst_n stays low for at least six cycles (specification, Resets). When the
# site's reset asserts, the registers that take the answers are therefore
# held cleared for at least three more edges, and a clear path to the
# answers has two cycles. The top's constraints give the same two cycles to
# clear paths from a site's reset into registers that the core reset clears.
set_multicycle_path 2 -setup -through $reset_pins -to [concat $error_out $answer_out]
set_multicycle_path 1 -hold -through $reset_pins -to [concat $error_out $answer_out]

# Rejoin
set rejoin_in [get_ports rejoin_release]
set rejoin_out [get_ports {rejoin_waiting rejoin_active}]
set_input_delay {*}$outside -max 4.4 $rejoin_in
set_input_delay {*}$outside -min 0.0 $rejoin_in
set_output_delay {*}$outside -max 3.45 $rejoin_out
set_output_delay {*}$outside -min -0.15 $rejoin_out

# Scan ports carry no data in this mode, and the top bounds its scan pins
# instead of budgeting them, so the flat top gives no clocked figure here.
# They keep 2.5 ns so that the chain ends stay timed.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 2.5 $scan_in_ports
set_input_delay {*}$outside -min 0.0 $scan_in_ports
set_output_delay {*}$outside -max 2.5 $scan_out_ports
set_output_delay {*}$outside -min 0.0 $scan_out_ports
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  set_input_delay {*}$outside -max 2.5 [get_ports scan_enable]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_enable]
}

# Reset
# rst_n is asynchronous to the site and only enters its own reset
# synchronizer, so it gets a bound instead of a budget, and no hold check.
# The 5 ns bound and the 2.4 ns from the top's reset register, up to 4.5 mm
# away, still fit in one core cycle. The zero input delay only gives the
# bound its start.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
