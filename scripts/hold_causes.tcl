# Hold cells of a routed level by the paths that need them
#
# Opens DB with the level's views and functional constraints, estimates
# placement parasitics, and writes the fast corner's hold misses with the
# hold buffers (repair_timing's hold* cells) in place and again with them
# removed, one line an endpoint: startpoint, endpoint, slack, and the early
# clock arrival at the launching and the capturing register ('-' for a
# port). The misses without the buffers are the paths that the hold repair
# served. This is an analysis, not a check: it judges nothing.
#
# Settings (environment): FLOW_COMMON, LEVEL_SETTINGS, VIEWS, DB, SDC, OUT
# (prefix of OUT_with.tsv and OUT_without.tsv); BUDGET_VIEWS as in the flow.
#
# Used for the release 1.3 record (hold buffers by cause):
#   env FLOW_COMMON=flow/common LEVEL_SETTINGS=flow/ravine_mlr/settings.tcl \
#     VIEWS=build/ravine_mlr/views.tcl DB=build/ravine_mlr/eco.odb \
#     SDC=flow/ravine_mlr/func.sdc OUT=build/checks/hold_causes \
#     openroad -no_init -exit -threads 1 scripts/hold_causes.tcl

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
open_stage $::env(DB) $corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
puts "hold buffers: [llength $names]"

# The early clock arrival at the clock pin of the cell behind a pin
proc clock_pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return "-"
  }
  foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
    return [format %.3f [get_property $candidate arrival_min_rise]]
  }
  return "-"
}

# The paths are read out before any arrival is asked for, since a query
# that updates timing leaves the path objects stale.
proc write_misses {tag} {
  global fast_corner
  set rows {}
  foreach path [find_timing_paths -path_delay min -corner $fast_corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    lappend rows [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set out [open $::env(OUT)_$tag.tsv w]
  foreach row $rows {
    lassign $row start end slack
    puts $out [format "%s\t%s\t%.3f\t%s\t%s" $start $end $slack [clock_pin_arrival $start] [clock_pin_arrival $end]]
  }
  close $out
  puts "$tag: [llength $rows] hold misses at the fast corner (placement parasitics)"
}

write_misses with
if {![llength $names]} {
  error "hold_causes: no hold buffer in $::env(DB)"
}
remove_buffers {*}[lmap name $names {get_cells $name}]
estimate_parasitics -placement
write_misses without
