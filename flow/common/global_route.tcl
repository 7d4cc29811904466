# Global routing of either level, repair on its parasitics, and antenna diodes

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

open_stage $build/4_cts.odb $corners
set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
guard_macro_hold $macro_hold_uncertainty

# Diodes at the blocks' pins (block_diodes.tcl)
source $::env(FLOW_COMMON)/block_diodes.tcl
set diodes [llength [lindex [add_block_diodes $antenna_cell] 0]]
if {$diodes > 0} {
  detailed_placement
  release_block_diodes
  check_placement -verbose
  global_connect
}

# Layers and capacity
# Metal2 and Metal3 lose most of their tracks to pin access and the macros'
# pin rows, so they are derated hard. The trunk stays on its own layers,
# leaves route like signals.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose} message]
set log [utl::redirectStringEnd]
puts $log
if {$failed} {
  error $message
}
# The last line of the congestion table: resource, demand, usage and overflow
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)} $log -> resource demand usage \
  horizontal_overflow vertical_overflow overflow]} {
  error "the global router printed no congestion table"
}

# Repair on global route parasitics
estimate_parasitics -global_routing
write_stage_report $build/5_1_grt_before_repair.rpt "$design global route, before repair" $slow_corner $fast_corner
global_route -start_incremental
# Extracted wires came out a few percent over the estimate here: a skew
# macro's read data pin reached 66 fF against its 64 fF limit.
# A repeater on a wire that crosses a site or a bank macro lands on the
# block, up to 350 um from the nearest row, beyond the legalizer's default
# reach of 500 sites and 100 rows. Hold repair legalizes with that default
# reach, so the repeaters are legalized before it: on top-route-6, 20 of
# them stopped hold repair (DPL-0036).
repair_design_all scan_mode -cap_margin 10
detailed_placement -max_displacement {1000 400}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

# Second pass, where the level's settings ask for it
# The first pass ends with no slew miss, but setup repair then removes
# buffers and the legalizer moves repeaters up to 400 um from where repair
# put them: top-route-3 kept six bank macro input pins over their 0.38 ns
# slew limit (worst 0.83 ns at the far end of a 1 mm wire). The nets are
# repaired once more on their new routes; setup repair, if needed, may then
# no longer remove buffers.
if {[info exists global_route_second_pass] && $global_route_second_pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design_all scan_mode -cap_margin 10
  detailed_placement -max_displacement {1000 400}
  if {min([slack_ns $slow_corner max], [slack_ns $fast_corner max]) < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
  if {min([slack_ns $slow_corner min], [slack_ns $fast_corner min]) < 0} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
  }
  detailed_placement -max_displacement {1000 400}
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair2.rpt
}

# Diodes for the block pins that a repair buffer took from theirs
global_route -start_incremental
add_block_diodes $antenna_cell
detailed_placement -max_displacement {1000 400}
release_block_diodes
global_route -end_incremental -congestion_report_file $build/5_1_congestion_diodes.rpt

# Antennas
# Diodes go in now, while the rows still have room, and the fill follows
# them in the detailed routing stage.
repair_antennas_sparing $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
write_db $build/5_1_grt.odb
check_supplies $supply_nets

# Reports
estimate_parasitics -global_routing
check_constrained
check_antennas -report_file $build/5_1_grt_antennas.rpt
report_checks -path_delay max -corner $slow_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/5_1_grt_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_grt_electrical.rpt
write_stage_report $build/5_1_grt.rpt "$design global route" $slow_corner $fast_corner
set out [open $build/5_1_grt.rpt a]
puts $out [format "%-28s %s %%, overflow %d (%d horizontal, %d vertical)" "first global route usage" \
  $usage $overflow $horizontal_overflow $vertical_overflow]
puts $out [format "%-28s %d" "diodes at the blocks' pins" $diodes]
close $out
