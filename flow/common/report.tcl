# Timing of either level on the extracted parasitics of its routed database, at both corners

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

open_stage $build/final.odb $corners

# Parasitics
# One extraction with the platform's rules serves both corners. The SDC is
# read after them, because the port budgets count from the propagated clock.
extract_parasitics -ext_model_file $views(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constrained

# Paths and limits
report_checks -path_delay max -corner $slow_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/6_final_setup.rpt
report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.rpt
report_clock_skew -setup > $build/6_final_skew.rpt
report_clock_skew -hold >> $build/6_final_skew.rpt

# Summary with the router's figures
write_stage_report $build/6_final.rpt "$design routed, extracted, [file tail $::env(SDC)]" $slow_corner $fast_corner
set out [open $build/6_final.rpt a]
foreach file [list $build/5_1_grt.rpt $build/5_2_route.rpt] {
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^(first global route usage|router DRC markers)} $line]} {
      puts $out $line
    }
  }
}
close $out
puts [exec cat $build/6_final.rpt]

# Picture
save_image -resolution 1.5 $build/routed.png
