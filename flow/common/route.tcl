# Fill, detailed routing and the final database of either level

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

open_stage $build/5_1_grt.odb $corners
set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Fill
# Placed before detailed routing, plain fill stays clean
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed routing
set_routing_layers -signal $detailed_bottom_layer-$detailed_top_layer
set route_options [list -output_drc $build/5_2_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas left by the detailed router
# The fill makes way for any further diodes and comes back after them.
for {set round 1} {[check_antennas] && $round <= $antenna_iterations} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build/5_2_route_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# Final database and DEF, written before any extraction
write_db $build/final.odb
write_def $build/final.def
check_supplies $supply_nets

# Router markers and wire
set markers 0
if {[file exists $build/5_2_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build/5_2_route_drc.rpt]]
}
write_stage_report $build/5_2_route.rpt "$design detailed route" $slow_corner $fast_corner 0
set out [open $build/5_2_route.rpt a]
puts $out [format "%-28s %d" "router DRC markers" $markers]
close $out
puts [exec cat $build/5_2_route.rpt]
