# ravine_site implementation settings, by stage

set design ravine_site
set corners {slow fast}
# Repair sees the clear paths as sign-off does. On site-route-14 that left
# the formatter outputs short of hold, because the clear paths, behind
# placement's chains of reset repeaters, took the setup room that hold
# buffers need; the reset tree is now built for delay (reset_tree.tcl).
set ::flow_clear_arcs_off 0
set slow_corner slow
set fast_corner fast
set supply_nets {VDD VSS}

# Floorplan
# The outline holds the cells after scan replacement, 15% more for the clock
# tree and repair, and both macros, at the specification's 54% utilization.
set utilization_target 0.54
set repair_allowance 0.15
set aspect_ratio 2.0
# Margins of 20 sites and 3 rows leave room for the pins' fan-in at the south edge
set core_margin_x 9.60
set core_margin_y 11.34
set skew_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set log_macro RM_IHPSG13_1P_256x48_c2_bm_bist
# The skew delay sits above the formatter pins, whose compare logic reads it.
# The fail log sits above the register bus pins that read it back.
set macro_order [list $skew_macro $log_macro]
# The macros have 260 and 370 Metal2 pins on their south edges. Three rows
# of halo (27 Metal3 tracks) keep them reachable, 21 sites keep the sides clear.
set macro_halo_x 10.08
set macro_halo_y 11.34
# Rows narrower than this beside or between the macros are blocked
set min_row_width 100.0
# The sequencer's region at the top of the south band, over the clock pin.
# Its registers and their cones take 23,900 um2, 57% of the box.
set sequencer_box_width 280.0
set sequencer_box_height 151.2

# Pins
# The formatter and line fetch groups meet at the clock pin in the middle of
# the south edge, right under the prefetch buffer and sequencer. A pitch of
# five tracks spreads the 317 pins over about 60% of the edge, and with
# alternate pins on Metal2 and Metal4 the pins of one layer are 4.8 um apart.
set pin_pitch 2.40
set pin_group_gap 9.60
set pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set formatter_pins {}
for {set n 0} {$n < 16} {incr n} {
  lappend formatter_pins "fmt_drive\[$n\]" "fmt_enable\[$n\]" "fmt_compare_high\[$n\]" "fmt_compare_low\[$n\]"
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
# West of the clock pin, from the west end
set west_pin_groups [list \
  [concat scan_enable scan_mode [bus scan_in 8] [bus scan_out 8]] \
  [list rst_n rejoin_waiting rejoin_active rejoin_release] \
  $formatter_pins]
# East of the clock pin, from the clock pin on
set east_pin_groups [list \
  [concat line_request_valid line_request_ready [bus line_request_address 11] [bus line_request_tag 5]] \
  [concat line_response_valid [bus line_response_tag 5] [bus line_response_data 128]] \
  [concat csr_valid csr_write csr_ready csr_error [bus csr_address 10] [bus csr_write_data 32] [bus csr_read_data 32]]]

# Scan
# Chains are stitched after global placement, on the site's one clock. No
# chain may end on a flop that samples an asynchronous input.
set scan_chains 8
set scan_clocks {clk}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_port_buffer sg13g2_buf_1
set asynchronous_inputs {rst_n}

# Power grid
# A site draws about a fifth of the 0.25 to 0.3 W peak (its share of the
# cells), so 66 mA at 1.25 times peak, or 73 mA/mm2 over the core.
# TopMetal1 straps 2.2 um wide every 75.6 um (one net each 37.8 um) then feed
# each Metal1 rail through a via stack of 21 uA, far below a Via1 cut's
# 0.14 mA, and the rail drops 0.06 mV between straps. A strap carries 3.7 mA
# against the 11.5 mA allowed.
set rail_width 0.44
set topmetal1_width 2.20
set topmetal1_pitch 75.60
set topmetal1_offset 18.90
# The skew delay takes about 60 pJ a cycle (one write, one read), 7.4 mA at
# 1.25 times peak, which needs 53 Via4 cuts a net at 0.14 mA a cut. Metal5
# carries no signal over the macros, so its straps can be dense. Every 18.9 um
# puts two or more VDD straps over the periphery columns (VDD!, the lower
# 47 um) and four over the array columns (VDDARRAY!), with thousands of cuts.
set metal5_width 1.80
set metal5_pitch 18.90
set metal5_offset 2.88

# Clock tree
# Leaves hold 8 sinks at most, for the library's fanout limit of 8, within
# about four rows. The trunk, from the clk pin down to the leaf buffers, is
# routed on Metal4 and Metal5 at double width and spacing.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_cluster_size 8
# The register tree's leaves gather up to eight sinks within this diameter.
# At 15 um the 499 sinks below the gates' root formed 231 leaves, past the
# 224 (32 regions of seven) at which the tree builder adds a sixth H-tree
# level, and the clock took 0.14 ns more latency, 70 more buffers and
# 0.88 mW more than in release 1.2 (223 leaves). At 30 um they form 124.
set clock_cluster_diameter 30
set clock_buffer_distance 100
set clock_trunk_layers {Metal4 Metal5}

# Timing repair
# Hold is repaired at both corners with 30 ps to spare for the routed
# parasitics. The macros' input hold times (up to 0.9 ns at the slow corner)
# need many delay buffers, so the usual cap on them is lifted. The routed
# clock reached the skew delay macro up to 0.17 ns later than the global
# route estimate said, and its inputs then missed hold, so the macros'
# clock pins get that much more than the 0.05 ns hold uncertainty of the
# SDC during repair only.
set setup_margin 0.0
set hold_margin 0.03
set hold_setup_margin 0.0
set hold_buffer_percent 30
set macro_hold_uncertainty 0.22

# Routing
# Signals route on Metal2 to Metal5 in global routing, and the detailed
# router may also use Metal1 for pin access. Metal2 and Metal3 keep 35% and
# 50% of their tracks for global routing, the upper layers 85%.
set min_routing_layer Metal2
set max_routing_layer Metal5
set detailed_bottom_layer Metal1
set detailed_top_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Diodes at global routing keep 20% below the antenna ratio, because the
# detailed router's wires differ and each later repair costs a routing pass.
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 20
# Plain fill only, because decap cells next to some cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Placement
set place_density 0.60
# One tie cell serves up to eight tied pins within 40 um (specification,
# Tie cells)
set tie_max_fanout 8
set tie_radius 40
set global_placement_options {}
set rebuffer_exempt_nets {}
set placed_image_resolution 1.5
