# Electrical ECO of either level on its routed database

source $::env(FLOW_COMMON)/flow.tcl
source $::env(FLOW_COMMON)/routing.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# The ECO's database appears only once the ECO has passed
file delete $build/eco.odb $build/eco.def $build/5_3_eco.rpt

# Parasitics, one SPEF a corner
# Sign-off reads the slow corner with 12% more wire capacitance than the
# nominal extraction and the fast one with 12% less, so the ECO does too.
# A second OpenROAD extracts them. OpenRCX rewrites the wires of its
# session, and the detailed router misreads a rewritten wire that turns
# into an extended point (DRT-1010, or 130,000 markers in its first pass).
proc extract_corners {db prefix} {
  global corners views wire_cap_scale
  set script [list "read_db $db" "extract_parasitics -ext_model_file $views(PLATFORM_DIR)/rcx_patterns.rules"]
  set files {}
  foreach corner $corners {
    set scale [dict get $wire_cap_scale $corner]
    set file ${prefix}_$corner.spef
    file delete $file
    lappend script "adjust_rc -cc_factor $scale -gndc_factor $scale" "write_spef $file"
    dict set files $corner $file
  }
  set script "if {\[catch {\n[join $script \n]\n} message\]} {\n  puts stderr \$message\n  exit 1\n}\n"
  exec openroad -no_init -exit -threads $::env(THREADS) << $script >@ stdout 2>@ stderr
  dict for {corner file} $files {
    if {![file exists $file]} {
      error "the extraction of $db wrote no SPEF for $corner"
    }
  }
  return $files
}

proc read_corner_spefs {files} {
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
}

# Rows of report_check_types as {pin limit value slack corner}, worst first,
# for the pins whose slack is below WITHIN times their limit. Every pin is
# listed, since that margin doesn't follow OpenSTA's order by slack. The
# slack is worked out here, because OpenSTA leaves it blank on a fanout miss.
proc limit_rows {check within {net {}}} {
  global block corners
  set count [expr {[llength [$block getITerms]] + [llength [$block getBTerms]]}]
  set options [list -$check -max_count $count -digits 4 -no_line_splits]
  if {$net ne ""} {
    lappend options -net $net
  }
  set heading [string map {_ " "} $check]
  set rows {}
  foreach corner $corners {
    utl::redirectStringBegin
    set failed [catch {report_check_types {*}$options -scenes $corner} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
      error $message
    }
    if {![regexp -line "^$heading\$" $text]} {
      error "report_check_types -$check printed no $heading section at $corner"
    }
    foreach line [split $text "\n"] {
      if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit|^-+$} $line]} continue
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)?\s*\((MET|VIOLATED)\)$} $line -> pin limit value]} {
        error "report_check_types -$check: unparsed line '$line'"
      }
      set slack [expr {$limit - $value}]
      if {$slack < $within * $limit} {
        lappend rows [list $pin $limit $value $slack $corner]
      }
    }
  }
  return [lsort -real -index 3 $rows]
}

# Pins over a slew, capacitance or fanout limit at any corner
proc limit_misses {} {
  set pins {}
  foreach check {max_slew max_capacitance max_fanout} {
    foreach row [limit_rows $check 0] {
      lappend pins "[lindex $row 0] ($check)"
    }
  }
  return [lsort -unique $pins]
}

# ECO report: the stage report, the slack before the change, then LINES of {label text}
proc write_report {title lines} {
  global build design slow_corner fast_corner slacks_before
  write_stage_report $build/5_3_eco.rpt "$design ECO, $title" $slow_corner $fast_corner
  set before {}
  foreach figure $slacks_before {
    lassign $figure corner side wns tns
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    lappend before [list "$label WNS ($corner) before" [format "%.3f ns, TNS %.3f ns" $wns $tns]]
  }
  set out [open $build/5_3_eco.rpt a]
  foreach line [concat $before $lines] {
    set text [format "%-28s %s" {*}$line]
    puts $out $text
    puts $text
  }
  close $out
}

# Routed database and its parasitics
open_stage $build/final.odb $corners
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set routed_spefs [extract_corners $build/final.odb $build/5_3_eco_routed]
set file [open $build/5_2_route.rpt]
set route_report [read $file]
close $file
if {![regexp -line {^router DRC markers\s+(\d+)$} $route_report -> route_markers]} {
  error "$build/5_2_route.rpt gives no count of router DRC markers"
}

# Incremental global routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Nets that the repair changes get global route estimates, and the
# extraction read on top of them holds for every other net.
estimate_parasitics -global_routing
read_corner_spefs $routed_spefs

# Constraints as the report stage reads them
# The scan enable stays held off here. Left free, its net would count an
# antenna diode as a ninth load, which is no fanout miss. The macros' clock
# pins get no extra hold uncertainty, since the clock is routed and extracted.
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Before the change
set misses_before [limit_misses]
set slacks_before {}
foreach corner [list $slow_corner $fast_corner] {
  foreach side {max min} {
    lappend slacks_before [list $corner $side [slack_ns $corner $side] [tns_ns $corner $side]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_3_eco_electrical_before.rpt

# A run may leave the repair out (ECO_REPAIR=0). The routed database then
# passes through with its misses, which the report lists for sign-off.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  set lines [list [list "limit misses" [llength $misses_before]]]
  foreach pin [lrange $misses_before 0 9] {
    lappend lines [list "over a limit" $pin]
  }
  lappend lines [list "ECO changes" "none, the repair was left out (ECO_REPAIR=0) and the routed database passed through"]
  write_report "repair left out, wire capacitance scaled by $wire_cap_scale" $lines
  file copy -force $build/final.odb $build/eco.odb
  file copy -force $build/final.def $build/eco.def
  exit
}

# Buffers next to drivers
# Each pin within limit_margin percent of a capacitance or slew limit gets
# a buffer beside its net's driver, which then drives only a short stub. The
# pins are picked on the extraction, because repair_design works from
# estimates, which put a 295 um macro net at 57 fF where it extracts at 66.
# check_placement sets up the legalizer that insert_buffer calls, which
# crashed (SIGFPE in pointOffMacro) after remove_fillers without it.
set limit_margin 10
set eco_buffer sg13g2_buf_2
# A net near the ECO buffer's own limit (0.6 pF) gets the next size up: on
# top-route-5 three sg13g2_buf_2 were left driving 0.65 to 0.68 pF
set strong_buffer sg13g2_buf_4
set strong_from 0.5
set targets {}
set skipped {}
foreach check {max_capacitance max_slew} {
  foreach row [limit_rows $check [expr {$limit_margin / 100.0}]] {
    lassign $row name limit value slack corner
    set net [get_nets -of_objects [sta::find_pin $name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      dict set skipped $name $check
      continue
    }
    set driver [get_full_name $drivers]
    if {![dict exists $targets $driver]
        || ($check eq "max_capacitance" && $value > [lindex [dict get $targets $driver] 2])} {
      dict set targets $driver [list $check $name $value $limit $corner]
    }
  }
}
check_placement -verbose
dict for {driver target} $targets {
  lassign $target check name value
  set cell [expr {$check eq "max_capacitance" && $value > $strong_from ? $strong_buffer : $eco_buffer}]
  set pin [sta::find_pin $driver]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [expr {[$box xCenter] / 1e3}] [expr {[$box yCenter] / 1e3}]]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location $location \
    -buffer_name eco_buffer -net_name eco_net
}
repair_design -cap_margin $limit_margin -slew_margin $limit_margin

# Timing residuals
# Setup and hold are repaired only where they miss. Setup repair may only
# size and buffer, so that every net whose pins change belongs to a changed
# cell and is routed again.
set timing_repairs {}
if {min([slack_ns $slow_corner max], [slack_ns $fast_corner max]) < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  lappend timing_repairs setup
}
if {min([slack_ns $slow_corner min], [slack_ns $fast_corner min]) < 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
  lappend timing_repairs hold
}

# Changed cells, fill aside
set added {}
set resized {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $masters $name]} {
    lappend added $inst
    continue
  }
  dict set kept $name 1
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed {}
foreach name [dict keys $masters] {
  if {![dict exists $kept $name]} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  error "the repair removed [llength $removed] cells, such as [lrange $removed 0 4]"
}
set changed [concat $added $resized]
set unbuffered {}
dict for {name check} $skipped {
  lappend unbuffered [list "left unbuffered" "$name ([string map {max_ ""} $check]), a clock net or one without a single driver"]
}

# With nothing to change, the routed database passes through
if {[llength $changed] == 0} {
  write_report "no change, wire capacitance scaled by $wire_cap_scale" [concat \
    [list [list "limit misses" [llength $misses_before]]] $unbuffered \
    [list [list "ECO changes" "none, the routed database passed through"]]]
  file copy -force $build/final.odb $build/eco.odb
  file copy -force $build/final.def $build/eco.def
  exit
}

# Placement of the changed cells only
# Buffers at a block's pins can land on the block, so the legalizer gets
# the reach that it has after global-route repair.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
# The clock trunk keeps the wires of the routing stage, where it was routed
# alone, and the router holds it fixed here too. A trunk net whose pins the
# repair changed could only be routed with every other net, so it stops
# the stage.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $rerouted} {
      lappend rerouted $net
    }
  }
}
foreach net $rerouted {
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "the repair changed trunk net [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed routing
set markers [route_with_antennas $build/5_3_eco_drc.rpt $build/5_3_eco_antennas.rpt]
write_db $build/5_3_eco.odb
check_supplies $supply_nets

# After the change, on a fresh extraction
read_corner_spefs [extract_corners $build/5_3_eco.odb $build/5_3_eco]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_3_eco_electrical.rpt
set misses_after [limit_misses]

# Opens show as drivers whose extracted network misses some of their loads
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set file [open $build/5_3_eco_annotation.rpt w]
puts -nonewline $file $annotation
close $file
if {![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> open_drivers]} {
  error "report_parasitic_annotation printed no count of partially annotated drivers"
}

# Report
set lines [list [list "limit misses" "[llength $misses_before] before, [llength $misses_after] after"]]
foreach pin [lrange $misses_after 0 9] {
  lappend lines [list "over a limit after" $pin]
}
dict for {driver target} $targets {
  lassign $target check name value limit corner
  set after {}
  foreach row [limit_rows $check 1 [get_nets -of_objects [sta::find_pin $name]]] {
    if {[lindex $row 0] eq $name && [lindex $row 4] eq $corner} {
      set after [lindex $row 2]
    }
  }
  if {$after eq ""} {
    error "report_check_types -$check gave no figure for $name at $corner after the ECO"
  }
  if {$check eq "max_slew"} {
    set values [lmap number [list $value $after $limit] {expr {[sta::time_ui_sta $number] * 1e9}}]
    set unit ns
  } else {
    set values [lmap number [list $value $after $limit] {expr {[sta::capacitance_ui_sta $number] * 1e15}}]
    set unit fF
  }
  set what "[string map {max_ ""} $check] ($corner)"
  if {$name ne $driver} {
    append what " at $name"
  }
  lappend lines [list "buffered driver" [format "%s, %s %.3f before, %.3f after, limit %.3f %s" $driver $what {*}$values $unit]]
}
lappend lines {*}$unbuffered
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend lines [list "cell added" [format "%s (%s) at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1e3}] [expr {$y / 1e3}]]]
}
foreach inst $resized {
  lappend lines [list "cell resized" "[$inst getName], [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"]
}
lappend lines [list "nets rerouted" "[llength $rerouted]: [join [lmap net $rerouted {$net getName}] {, }]"]
lappend lines [list "timing repair" [expr {[llength $timing_repairs] ? [join $timing_repairs {, }] : "none needed"}]]
lappend lines [list "ECO changes" "[llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets rerouted"]
lappend lines [list "ECO router DRC markers" "$markers, $route_markers before"]
lappend lines [list "drivers with open loads" $open_drivers]
write_report "wire capacitance scaled by $wire_cap_scale" $lines

# What the ECO broke
# Misses and markers that the routed database already had are left to
# sign-off and stand in the report, but the ECO may add none.
set broken {}
if {$markers > $route_markers} {
  lappend broken "$markers router DRC markers against $route_markers before, see $build/5_3_eco_drc.rpt"
}
if {$open_drivers} {
  lappend broken "$open_drivers drivers with open loads, see $build/5_3_eco_annotation.rpt"
}
set new_misses {}
foreach pin $misses_after {
  if {$pin ni $misses_before} {
    lappend new_misses $pin
  }
}
if {[llength $new_misses]} {
  lappend broken "[llength $new_misses] new pins over a limit, such as [lrange $new_misses 0 4]"
}
foreach figure $slacks_before {
  lassign $figure corner side wns
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  if {$wns >= 0 && [slack_ns $corner $side] < 0} {
    lappend broken [format "%s at %s by %.3f ns" $label $corner [slack_ns $corner $side]]
  }
}
if {[llength $broken]} {
  error "after the ECO: [join $broken {, }]"
}

# The ECO's database
file rename -force $build/5_3_eco.odb $build/eco.odb
write_def $build/eco.def
