# Detailed routing with antenna repair, shared by the route and ECO stages

# The fill makes way for any further diodes and comes back after them
proc route_with_antennas {drc_report antenna_report} {
  global detailed_bottom_layer detailed_top_layer antenna_iterations antenna_cell fill_cells
  file delete $drc_report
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

  # Markers left by the last pass
  if {![file exists $drc_report]} {
    error "the detailed router wrote no $drc_report"
  }
  set file [open $drc_report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {!$markers && [string trim $text] ne ""} {
    error "$drc_report holds no marker that could be read"
  }
  return $markers
}
