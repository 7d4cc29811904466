# ravine_site clock tree, trunk rules, and setup and hold repair at both corners

source $::env(FLOW_COMMON)/flow.tcl
source $::env(SITE_SETTINGS)
read_views $::env(VIEWS)
set build $::env(SITE_BUILD)
set_thread_count $::env(THREADS)

open_stage $build/3_place.odb $corners
set ::flow_scan_enable_free 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Clock tree
# The tree builder's own rule is left off because repair after it can stop
# on ODB-0445. The trunk gets the rule below instead. Dummy loads are off
# because the tree builder finds no layout for its dummy inverter here.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Clock nets, trunk and leaf
# Walked from the clk port through buffers, inverters and clock gates. A
# leaf net drives a register, macro or clock gate. Every other net of the
# tree, from the port down to the leaf buffers, is trunk.
proc is_repeater {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
set block [ord::get_db_block]
set trunk {}
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend pending {*}[output_nets $inst]
      continue
    }
    incr sinks
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
      lappend pending {*}[output_nets $inst]
    }
  }
  if {$sinks} {
    lappend leaves $net
  } else {
    lappend trunk $net
  }
}

# Trunk rule
# Double width and spacing on the trunk layers, and the trunk nets kept on
# them. The leaf nets use the default rule and every signal layer.
set rule [assign_trunk_rule $trunk]
puts "clock: [llength $trunk] trunk nets under rule clock_trunk ($rule), [llength $leaves] leaf nets"

# Timing repair on the built tree
repair_built_tree $build

# Reports
estimate_parasitics -placement
check_constrained
report_cts -out_file $build/4_cts_tree.rpt
write_tree_reports $build
