# A further mode's constraints on a placed database: every name must match and every endpoint be timed

source $::env(FLOW_COMMON)/flow.tcl
# Timed as sign-off times them, clear arcs included
set ::flow_clear_arcs_off 0
read_views $::env(VIEWS)
set_thread_count $::env(THREADS)
set corners $::env(CORNERS)

open_stage $::env(DB) $corners
read_constraints $::env(SDC)
estimate_parasitics -placement
check_constrained $::env(MAY_FLOAT)
foreach corner $corners {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [slack_ns $corner max] [tns_ns $corner max] [slack_ns $corner min] [tns_ns $corner min]]
}
