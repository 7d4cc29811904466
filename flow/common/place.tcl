# Placement of either level: port buffers, global placement, scan chains, repair and legal placement

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

open_stage $build/2_floorplan.odb $corners
set ::flow_scan_enable_free 1
read_constraints $::env(SDC)

# Port buffers
buffer_ports -inputs -outputs
# buffer_ports skips scan_mode, which has case analysis
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell sg13g2_buf_2 -net [$scan_mode_net getName] -buffer_name scan_mode_buffer

# Global placement
# Nets named in rebuffer_exempt_nets, and where the level sets
# rebuffer_fanout_limit every net of more loads, are kept from the placer's
# timing-driven rebuffering and buffered by repair_design afterwards.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set exempt [get_nets $rebuffer_exempt_nets]
if {[info exists rebuffer_fanout_limit]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $rebuffer_fanout_limit + 1} {
      lappend exempt [get_nets [$net getName]]
    }
  }
}
puts "place: [llength $exempt] nets kept from rebuffering"
foreach net $exempt {
  set_dont_touch $net
}
global_placement -timing_driven {*}$global_placement_options -density $place_density
foreach net $exempt {
  unset_dont_touch $net
}
estimate_parasitics -placement
write_stage_report $build/3_1_global_place.rpt "$design global placement" $slow_corner $fast_corner

# Regions guide global placement only
# The legalizer keeps every cell that is not a member out of a region, so
# that repair buffers and clock cells for the units in a region would be
# pushed out of it. The regions go once their members are placed.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Scan chains
source $::env(FLOW_COMMON)/scan.tcl
write_db $build/3_2_scan.odb

# Repair and legal placement
repair_design_all scan_mode -verbose

# Reset trees built for delay, after the repair that buffered them for fanout
# (IHP's Liberty allows eight loads a pin)
source $::env(FLOW_COMMON)/reset_tree.tcl
build_reset_trees 8

# Shared ties
# They are shared after the last repair of this session: repair_design
# crashed on a tie's pin deleted after timing-driven placement had kept its
# buffers.
share_ties [list $views(TIEHI_CELL_AND_PORT) $views(TIELO_CELL_AND_PORT)] $tie_max_fanout $tie_radius
detailed_placement
optimize_mirroring_repeatably $build
check_placement -verbose
check_macros

# Supplies of the new cells
global_connect
write_db $build/3_place.odb
file copy -force $build/3_place.odb $build/placed.odb
check_supplies $supply_nets

# Timing at both corners, with scan flip-flops and derates in place
estimate_parasitics -placement
report_checks -path_delay max -corner $slow_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/3_place_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt

# Report and picture
write_stage_report $build/3_place.rpt "$design placement" $slow_corner $fast_corner
save_image -resolution $placed_image_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Shape\ Types/Routing/* false} $build/placed.png

# Every endpoint timed. This runs last so that the reports above are there
# to read when it fails.
check_constrained
