# ravine_mlr implementation settings, by stage

set design ravine_mlr
set corners {slow fast}
set slow_corner slow
set fast_corner fast
set supply_nets {VDD VSS}
set site_master ravine_site
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_clock_pin A_CLK

# Floorplan
# x stays on the 0.48 um grid of the vertical layers and y on the 3.78 um rows.
# From west to east: edge, site 0, channel, site 1, gap, four bank columns
# (the fill gap between the second and third), gap, site 2, channel, site 3.
set track_pitch 0.48
set core_margin_x 4.80
set core_margin_y 7.56
set die_edge 20.16
# Nothing crosses between two sites but supply, so the channel is kept well
# inside the 80 um limit.
set site_channel 59.52
# Sites 0 and 1 fetch over about 300 wires that come down beside the lower
# bank row. 160 um gives 666 vertical tracks on Metal2 and Metal4.
set memory_gap 159.84
set column_gap 20.16
# The fill port's 140 wires and the clock trunk reach the bank channel here
set fill_gap 80.16
# No cells where the fill bus turns out of the gap into the channel
set fill_mouth_margin 40.32
set fill_mouth_height 60.48
# Site and bank rows start 56 rows up. The 211 um below carry every site's
# fetch, register and rejoin buses to the west or east on Metal3 and Metal5.
set south_rows 56
# About 740 wires cross the middle of the bank channel in the worst case
set bank_channel 320.0
# Room above the blocks for the northmost supply straps and the taps
set north_margin 75.0
# One row of halo keeps cells off macro pins. Shorter rows are removed.
set macro_halo_x 3.84
set macro_halo_y 3.78
set min_row_width 30.0
# Rows kept free below each site for its pins' routes
set site_keep_out_rows 4

# Pins
# Formatter pins sit right below their site pins. The rest share the south
# edge of the bank block, with the core clock in the middle of the die.
set pin_size {0.26 1.0}
set pin_layer Metal2
set clock_pin_layer Metal4
set pin_inset 20.0
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set fill_pins [concat fill_valid fill_ready [bus fill_address 11] [bus fill_data 128]]
set axi_pins [concat s_axi_awvalid s_axi_awready [bus s_axi_awaddr 16] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 16] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2] irq]
set scan_pins {scan_enable scan_mode}
for {set i 0} {$i < 40} {incr i} {
  lappend scan_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
set west_of_clock [concat $fill_pins $axi_pins s_axi_aclk]
set east_of_clock [concat rst_n s_axi_aresetn $scan_pins]
set formatter_functions {drive enable compare_high compare_low}

# Scan
# Eight chains, split between the two clocks by their flip-flop counts, and
# stitched after global placement. No chain may end on a flop that samples
# an asynchronous input.
set scan_chains 8
set scan_clocks {clk axi_clk}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_port_buffer sg13g2_buf_1
set asynchronous_inputs {rst_n s_axi_aresetn}

# Power grid
# Peak power is 0.25 to 0.3 W, so a tap carries 50 to 60 mA at 1.25 times.
# A tap runs about 110 um down to its strap: 30 um of TopMetal2 keeps that
# run to 0.05 ohm, 3 mV at 60 mA.
set tap_count 5
set tap_width 30.0
set tap_spacing 3.0
set rail_width 0.44
# TopMetal2 pairs, VSS below VDD, 20 um wide with 5 um between them: the
# kit's recommended rule TM2.bR asks 5 um beside a line over 5 um wide along
# a run of more than 50 um. The northmost pair ends this far below the top of
# the sites' supply pins.
set topmetal2_width 20.0
set topmetal2_spacing 5.0
set topmetal2_pitch 100.0
set topmetal2_pin_inset 4.0
# TopMetal1 feeds the rails. A pitch of 45.12 um puts a strap of each net
# over every strip of rows, the narrowest being the 52 um between two sites.
set topmetal1_width 5.0
set topmetal1_pitch 45.12
set topmetal1_offset 15.0
# Metal5 straps lie midway between two rails and stay narrow. Wider ones, or
# ones over a rail, leave no room for the rails' via stacks to TopMetal1.
set metal5_width 1.0
set metal5_pitch 60.48
set metal5_offset 24.07
set metal5_spacing 29.24
# Bank straps at 40 um from 10 um put a VDD strap over the periphery's VDD!
# pins in either orientation.
set bank_metal5_width 6.0
set bank_metal5_pitch 40.0
set bank_metal5_offset 10.0
# Repeaters of four times drive and more keep two free sites each side at
# the legalisations of the placement and clock tree stages. A row's rail takes from each feed the current of the
# cells within half a strap pitch (22.56 um) on either side, and up to
# 25.3 um at a row's end (floorplan, Row ends under the supply straps).
# On top-route-12, 0.2454 mA came from about 40 um of rail below bank 3's
# east end, packed with the line buses' buf_4 repeaters: about 6.1 uA a um
# of rail. At that packing 25.3 um would carry 0.155 mA, just over the
# 0.154 mA that the specification's limit allows a 0.44 um rail (35% of
# DCCURRENTDENSITY, as the current density check counts it). A buf_4 is
# eight sites wide, so two sites each side leave such a cluster at 8/12 of
# its packing: about 0.103 mA, a ratio of 0.67. The later stages keep the
# spacing as placed but pad nothing: the antenna repair of the global route
# stage puts its diodes right beside the cells, and with the padding still
# set, 24 repeaters beside a diode failed its placement check (DPL-0033).
set padded_repeaters {2 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {2_floorplan.odb 3_place.odb}}

# Units held in the memory channel, by instance name. The queues, the
# arbiters and the crossbar's grant pipeline get a region of their own in
# the middle, the crossbar's output registers and multiplexers for each pair
# of sites one at the end of the channel next to them, and each half of the
# pattern memory the channel between. The bank macros' input cones join the
# region of their half.
set arbitration_units {^(u_line_arbiter|g_queue\\?\[\d\\?\]|u_line_crossbar\.(grant|read|response)_)}
# 48,000 um2, about twice the units' cell area
set arbitration_width 320.0
set arbitration_height 151.2
set crossbar_west_units {^u_line_crossbar\.g_site\\?\[[01]\\?\]\.}
set crossbar_east_units {^u_line_crossbar\.g_site\\?\[[23]\\?\]\.}
set crossbar_end_width 200.0
set channel_west_units {^u_pattern_memory\.g_bank\\?\[[01]\\?\]\.}
set channel_east_units {^u_pattern_memory\.g_bank\\?\[[23]\\?\]\.}
array set bank_seeds {channel_west {g_bank\\?\[[01]\\?\]} channel_east {g_bank\\?\[[23]\\?\]}}
# The reset synchronizers, in the south band over their pins
set reset_units {^u_(core|axi)_reset_sync\.}
set reset_width 80.0
set reset_height 37.8

# Wire parasitics
# The platform's figures put 0.086 fF/um on Metal5, where the channel's long
# buses run, and four times the resistance of a minimum Metal2 or Metal3
# wire. On top-route-4 the global route's estimate of the nets of 200 fF and
# more came to 63% of their extracted capacitance, and repair sized their
# drivers for that. Capacitance below is scripts/rc_fit.py's fit to that
# run's nominal extraction, resistance the technology LEF's sheet figures at
# minimum width. Placement's estimate takes the routed mix of layers.
set layer_rc {
  Metal1 {0.844 0.113} Metal2 {0.515 0.150} Metal3 {0.515 0.176} Metal4 {0.515 0.213}
  Metal5 {0.515 0.192} TopMetal1 {0.0128 0.058}
  Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
}
set signal_wire_rc {0.515 0.183}

# Placement
set place_density 0.60
# One tie cell serves up to eight tied pins within 40 um (specification,
# Tie cells)
set tie_max_fanout 8
set tie_radius 40
# Routability mode inflated the channel's cells by 150% and diverged
# (GPL-0307). With the default end at 10% overflow, the arbitration region's
# cells stood at 22% of its area on average but at up to 95% in its south
# end, so the placer runs on to 5%.
set global_placement_options {-overflow 0.05}
# The timing-driven rebuffering of global placement stops (RSZ-2008, wire
# step options empty) on the core reset once the memory channel region
# exists, and on the queues' second_valid once the arbitration region does
set rebuffer_exempt_nets {core_reset_n g_queue*.u_request_queue.second_valid}
# and so did a 128-load select of the east crossbar once each half of the
# channel had a region of its own
set rebuffer_fanout_limit 64
set placed_image_resolution 3
# No bound on wires between repeaters: at 600 um, placement added 6,900
# repeaters, the channel overflowed into the south band, and the bank
# address nets went round through it (-8.3 ns at global route).

# Clock tree
# The site trunk runs east and west at 120 um, in the south band under the
# sites' clock pins, with a buf_8 every 800 um at most. A 2x wide Metal5 wire
# of that length is about 210 ohm and 100 fF. The logic tap sits two rows
# above the trunk root. Delay cells bring the top's registers to the
# sites' register latency, which the site flow writes with its views.
set trunk_buffer sg13g2_buf_8
set trunk_y 120.0
set trunk_repeater_distance 800.0
set tap_offset 7.56
# Delay cells for the alignment, largest delay first, a buffer last for the
# finest step. The bank macros' clock pins take only the first, as before,
# since their target is a bound (at most bank_clock_advance ahead of the
# registers), not a point.
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set clock_delay_limit 12
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_cluster_size 8
set clock_cluster_diameter 15
set clock_buffer_distance 100
set clock_trunk_layers {Metal4 Metal5}
set bank_clock_buffer sg13g2_buf_4
# The two macros of a bank column share a leaf buffer in the channel between
# them, 320 um apart. By default the leaves took four macros up to 1 mm
# apart: a 0.69 pF routed leaf net on top-route-4, whose far buffer then
# switched 0.74 ns late at the fast corner and missed hold.
set bank_cluster_diameter 400
set clock_pin_reach 150.0
# A gap between two macros of a row that a tree net may pass. The 20 um gaps
# between the banks of one pair carried 50 vertical wires on top-route-12,
# and the router took clock nets round to the 80 um gap instead.
set clock_passage_width 40.0
# The bank macros are clocked this much ahead of the registers' mean. With
# no offset, after the tree, the read paths missed by 0.24 ns while the paths
# into the macros had 1.21 ns of setup and 0.19 ns of hold to spare.
set bank_clock_advance 0.6

# Timing repair
# As in the site: 30 ps of hold margin for the routed parasitics, and the
# bank macros' clock pins get more hold uncertainty during repair only. Each
# bank clock pin has a buffer of its own beside it, so the routed clock
# comes close to the estimate there, and the guard is 0.05 ns over the SDC's
# 0.05 ns. At 0.22 ns, 47 of the 61 bank hold cells of the tree stage in
# release 1.2 were there for the guard alone. The sites' clock pins get no
# guard, since the trunk aligns them.
set setup_margin 0.0
set hold_margin 0.03
# Hold repair put 1.8 ns of delay cells on top-route-4's worst setup path,
# a queue head address that also feeds the banks' address pins, where the
# estimate still showed setup slack. Hold buffers now leave 0.5 ns of setup
# slack, about the gap between the calibrated estimate and the extraction.
set hold_setup_margin 0.5
set hold_buffer_percent 30
set macro_hold_uncertainty 0.10

# Routing
# The south band and the bank channel carry the buses on Metal3 and Metal5.
# Outside the channel the top has few cells and little pin access, so the
# layers are derated less than in the site. With the site's derating, 2,580
# overflows were left after 20 rip-up iterations, at the channel's ends, and
# with 0.3 on Metal3 and 0.1 on Metal5, 32 after 50, each one horizontal
# track short in the crossbar's end regions.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set detailed_bottom_layer Metal1
set detailed_top_layer TopMetal1
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.1 Metal5 0.05 TopMetal1 0.1}
# Repair once more after the legalizer has moved the first pass's repeaters
set global_route_second_pass 1
# Each call of the detailed router ends with this iteration (0 is the
# first), markers or not. top-route-3's router went on at 10-12 minutes an
# iteration with 400-800 markers from its fifth iteration on, and a call
# that has not converged by its 25th stops the stage with its markers.
set detailed_route_iterations 24
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
# After global-route repair at 20% margin, top-route-4's first router call
# still left 78 nets over the antenna limit, and each further call to mend
# them took 30 to 40 minutes
set antenna_margin 40
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
