# ravine_mlr constraints, functional mode

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]

# AXI clock
create_clock -name axi_clk -period 17.02 [get_ports s_axi_aclk]

# The divider outside the block makes each axi_clk rising edge follow every
# other clk rising edge by 0 to 0.4 ns at the pins. Source latency on axi_clk
# keeps that lag in every crossing, so clk to axi_clk hold is not optimistic.
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.4 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls held off, so scan muxes and reset bypasses are not timed.
# The flow sets flow_scan_enable_free to leave scan_enable free, so that its
# net gets buffered and hold repair sees the shift paths.
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
  set_case_analysis 0 [get_ports scan_enable]
}
set_case_analysis 0 [get_ports scan_mode]

# Reset assertion
# Each synchronizer asserts its reset on a clock edge, so the clear from each
# flip-flop's reset pin through Q to what it feeds is an ordinary path of its
# clock, and we time it (OpenSTA leaves preset and clear arcs out by
# default). A register that the same reset clears is still held at the next
# edge of its clock, because the reset is registered and its release is
# checked by removal, and the registers cleared on the path hold still at
# that edge too. A clear path that ends at such a register therefore has two
# cycles for setup and keeps its hold check at the launch edge. So has one
# that ends at a clock gate whose gated registers the same reset all clears:
# at the next edge they stay cleared whatever their clock does. Each site's
# reset is the core reset synchronized again, so it asserts two cycles after
# the core reset and is released two cycles after it, and rst_n stays low
# for at least six cycles (specification, Resets): when a site's reset
# asserts, the registers that the core reset clears are held for at least
# three more edges, and a clear path from a site's reset into them has two
# cycles as well. Other paths into the other domain, the sites and the
# pattern macros keep one cycle. The cleared registers are found before the
# arcs are enabled, as the reset pins that each synchronizer fans out to, and
# a gate's registers as the clock pins that its output reaches. Flat timing
# reads this file with the sites' netlists, so their own synchronizers and
# gates are found here as well.
set gated {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
  set clocked [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -flat]
  lappend gated [list [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] \
    [lmap pin $clocked {regsub {/[^/]*$} [get_full_name $pin] {}}]]
}
set reset_groups {}
set core_cleared {}
foreach sync_output [get_pins -hierarchical {*reset_sync.stage[1]$_DFF_P_/Q}] {
  set reset_pins [get_pins [get_fanout -from $sync_output -endpoints_only -flat] -filter "lib_pin_name == RESET_B"]
  set cleared [get_pins -of_objects [get_cells -of_objects $reset_pins] -filter "direction == input && lib_pin_name != RESET_B && lib_pin_name != CLK"]
  set reset_cells [dict create]
  foreach pin $reset_pins {
    dict set reset_cells [regsub {/[^/]*$} [get_full_name $pin] {}] 1
  }
  foreach entry $gated {
    lassign $entry enable registers
    set held [expr {[llength $registers] > 0}]
    foreach register $registers {
      if {![dict exists $reset_cells $register]} {
        set held 0
        break
      }
    }
    if {$held} {
      lappend cleared $enable
    }
  }
  set name [get_full_name $sync_output]
  if {[string match {u_core_reset_sync.*} $name]} {
    set core_cleared $cleared
  }
  lappend reset_groups [list $name $reset_pins $cleared]
}
# The flow's repair stages leave the clear arcs out (flow_clear_arcs_off)
if {![info exists ::flow_clear_arcs_off] || !$::flow_clear_arcs_off} {
  set ::sta_preset_clear_arcs_enabled 1
}
foreach group $reset_groups {
  lassign $group name reset_pins cleared
  if {[string match {u_site*} $name]} {
    set cleared [concat $cleared $core_cleared]
  }
  # Two cycles into the registers that the same reset clears
  set_multicycle_path 2 -setup -through $reset_pins -to $cleared
  # Their hold check stays at the launch edge
  set_multicycle_path 1 -hold -through $reset_pins -to $cleared
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.020 [all_outputs]

set formatter_inputs [get_ports {fmt*_compare_high[*] fmt*_compare_low[*]}]
set formatter_outputs [get_ports {fmt*_drive[*] fmt*_enable[*]}]
set_load 0.010 $formatter_outputs

set fill_inputs [get_ports {fill_valid fill_address[*] fill_data[*]}]
set fill_outputs [get_ports fill_ready]
set_driving_cell -lib_cell sg13g2_buf_4 $fill_inputs
set_load 0.030 $fill_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Formatter
set_input_delay {*}$core -max 3.4 $formatter_inputs
set_input_delay {*}$core -min 0.0 $formatter_inputs
set_output_delay {*}$core -max 3.4 $formatter_outputs
set_output_delay {*}$core -min 0.0 $formatter_outputs

# Fill port
set_input_delay {*}$core -max 4.2 $fill_inputs
set_input_delay {*}$core -min 0.0 $fill_inputs
set_output_delay {*}$core -max 4.2 $fill_outputs
set_output_delay {*}$core -min 0.0 $fill_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi -max 7.7 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.7 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan ports
# Scan data only moves in shift, and this mode gives the scan ports no
# budget. They hold still while the core runs, so like the resets they get a
# bound instead, just under a cycle because a chain's end can be 4.5 mm from
# its pin, and no hold check. As for the resets below, the delays name the
# clock alone: with a reference pin the input's arrival took the tree's
# latency (4.25 ns in top-route-5's flat timing), which left the bound 3.75
# ns of path instead of 8.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay 0.0 -clock clk $scan_inputs
set_max_delay 8.0 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_output_delay 0.0 -clock clk $scan_outputs
set_max_delay 8.0 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# Scan enable, when the flow leaves it free
# Only the flow's sessions see this. The enable changes between shift and
# capture at the 40 ns test clock, which the shift constraints time, so its
# own paths get a 30 ns bound here and keep their hold check.
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  set_input_delay 0.0 {*}$core [get_ports scan_enable]
  set_max_delay 30.0 -from [get_ports scan_enable]
}

# Resets
# Each reset pin feeds only the first stage of its own synchronizer, so its
# edges have no relation to either clock. The zero input delay gives the
# path a start, and the bound, which replaces the cycle, keeps the
# synchronizer close to its pin. Hold is false because the synchronizer, not
# the timer, deals with an edge that lands next to the clock. The input
# delays name the clock alone, without a reference pin, because the bound
# counts from the pin and a reference pin would add the tree's latency.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# In shift the AXI reset reaches the AXI registers through the
# synchronizers' bypass with the divider's 0.4 ns lag as hold, and the hold
# cells for it sit on the wire that also feeds the first stage. The AXI
# reset's bound is therefore 4.0 ns: 2.0 ns left 1.25 ns of path at the slow
# corner, and the ECO's shift round on top-route-5 put 1.7 ns of hold cells
# there.
set_input_delay 0.0 -clock axi_clk [get_ports s_axi_aresetn]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]
