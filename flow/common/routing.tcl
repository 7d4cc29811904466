# Detailed routing with antenna repair, shared by the route and ECO stages

# The fill makes way for any further diodes and comes back after them
proc route_with_antennas {drc_report antenna_report} {
  global detailed_bottom_layer detailed_top_layer antenna_iterations antenna_cell fill_cells detailed_route_iterations
  file delete $drc_report {*}[glob -nocomplain $drc_report-*.rpt]
  set_routing_layers -signal $detailed_bottom_layer-$detailed_top_layer
  # A marker report after every iteration, named after drc_report, shows
  # where the markers of a long run gather while it goes on
  set options [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]
  if {[info exists detailed_route_iterations]} {
    lappend options -droute_end_iter $detailed_route_iterations
  }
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
