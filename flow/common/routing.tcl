# Detailed routing with antenna repair, shared by the route and ECO stages

# The fill makes way for any further diodes and comes back after them
proc route_with_antennas {drc_report antenna_report} {
  global detailed_bottom_layer detailed_top_layer antenna_iterations antenna_cell fill_cells
  set_routing_layers -signal $detailed_bottom_layer-$detailed_top_layer
  set options [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$options
  for {set round 1} {[check_antennas] && $round <= $antenna_iterations} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$options
  }
  check_antennas -report_file $antenna_report
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
  set markers 0
  if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  return $markers
}
