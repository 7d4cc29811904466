# Hold repair of either level on its shift constraints, after global routing

source $::env(FLOW_COMMON)/flow.tcl
source $::env(FLOW_COMMON)/block_diodes.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# The func stages repair hold on the func constraints alone. In shift the
# reset synchronizers are bypassed and the scan ports reach flip-flops of
# both clocks, so paths from s_axi_aresetn and the scan inputs into the AXI
# domain take the divider's 0.4 ns lag as hold and removal (top-route-4:
# -0.446 ns hold, -0.227 ns removal at sign-off). OpenSTA holds one set of
# constraints a session, so this session reads the shift ones only.
open_stage $build/5_1_grt.odb $corners
renumber_repair_diodes
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
estimate_parasitics -global_routing
write_stage_report $build/5_1_shift_before_repair.rpt "$design global route, shift, before hold repair" \
  $slow_corner $fast_corner

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
add_block_diodes $antenna_cell
detailed_placement -max_displacement {1000 400}
release_block_diodes
global_route -end_incremental

repair_antennas_sparing $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
write_db $build/5_1_shift_hold.odb
check_supplies $supply_nets

# Reports
estimate_parasitics -global_routing
check_constrained
report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/5_1_shift_hold.rpt
write_stage_report $build/5_1_shift.rpt "$design global route, shift, after hold repair" $slow_corner $fast_corner
