# Fill, detailed routing and the final database of either level

source $::env(FLOW_COMMON)/flow.tcl
source $::env(FLOW_COMMON)/routing.tcl
source $::env(FLOW_COMMON)/block_diodes.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# A level whose hold was also repaired in shift starts from that database
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/5_1_grt.odb"}]
open_stage $start $corners
renumber_repair_diodes
set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Fill
# Placed before detailed routing, plain fill stays clean
filler_placement $fill_cells
check_placement -verbose
global_connect

# Clock trunk first, then every other net
route_trunk_first $build
set markers [route_with_antennas $build/5_2_route_drc.rpt $build/5_2_route_antennas.rpt]

# Final database and DEF, written before any extraction
write_db $build/final.odb
write_def $build/final.def
check_supplies $supply_nets

# Router markers and wire
write_stage_report $build/5_2_route.rpt "$design detailed route" $slow_corner $fast_corner 0
set out [open $build/5_2_route.rpt a]
puts $out [format "%-28s %d" "router DRC markers" $markers]
close $out
puts [exec cat $build/5_2_route.rpt]
