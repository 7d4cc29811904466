# Timing of either level on the extracted parasitics of its final database, at both corners

source $::env(FLOW_COMMON)/flow.tcl
# Timed as sign-off times them, clear arcs included
set ::flow_clear_arcs_off 0
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

open_stage $build/eco.odb $corners

# Parasitics
# One extraction gives a SPEF a corner, scaled as sign-off does. The typical
# SPEF, which the views and the hand-off take, is the nominal extraction.
# The SDC is read after them, because the port budgets count from the
# propagated clock.
extract_parasitics -ext_model_file $views(PLATFORM_DIR)/rcx_patterns.rules
dict for {corner scale} $wire_cap_scale {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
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

# Summary with the figures of routing and the ECO
write_stage_report $build/6_final.rpt "$design routed, extracted, [file tail $::env(SDC)]" $slow_corner $fast_corner
set out [open $build/6_final.rpt a]
puts $out [format "%-28s %s" "wire capacitance scale" $wire_cap_scale]
foreach {file pattern} [list $build/5_1_grt.rpt {^first global route usage} $build/5_2_route.rpt {^router DRC markers} \
    $build/5_3_eco.rpt {^ECO }] {
  set found 0
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp $pattern $line]} {
      puts $out $line
      incr found
    }
  }
  if {!$found} {
    error "$file has no line that matches '$pattern'"
  }
}
close $out
puts [exec cat $build/6_final.rpt]

# Pictures
# The supply grid covers most of the die, so the floorplan and the signal
# routes are shown a second time without it.
save_image -resolution 1.5 $build/routed.png
save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/routed_signals.png
