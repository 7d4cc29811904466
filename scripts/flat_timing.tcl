# Flat timing of ravine_mlr with its four routed sites, one mode and corner a session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

set root [file normalize [file join [file dirname [info script]] ..]]
set corner [setting CORNER]
set mode [setting MODE]
if {$corner ni {slow fast}} {
  error "flat_timing: CORNER must be slow or fast, not $corner"
}
set top_module ravine_mlr
set site_module ravine_site
set reports [file normalize [setting REPORTS [file join $root build flatsta ${mode}_$corner]]]
file mkdir $reports
set failed {}

# Liberty of the corner
# link_design takes a Liberty cell before a Verilog module of the same name,
# so the site's timing view is left out and the four copies get its netlist.
set lib_key [string toupper $corner]_LIB_FILES
set libraries {}
foreach views_file [setting VIEWS] {
  array unset views
  source [require_file $views_file]
  foreach lib $views($lib_key) {
    if {[catch {exec grep -qE "cell *\\( *\"?$site_module\"? *\\)" [require_file $lib]}] == 0} {
      puts "flat_timing: leaving out the timing view $lib"
      continue
    }
    lappend libraries [file normalize $lib]
  }
}
foreach lib [lsort -unique $libraries] {
  read_liberty $lib
}

# Netlists
read_verilog [require_file [setting TOP_NETLIST]]
read_verilog [require_file [setting SITE_NETLIST]]
link_design $top_module

set sites [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $site_module" *] { get_full_name $cell }]]
if {[llength $sites] != 4} {
  error "flat_timing: expected four $site_module instances, found [llength $sites]"
}
foreach site $sites {
  if {![get_property [get_cells $site] is_hierarchical]} {
    error "flat_timing: $site is a Liberty cell or black box, not the netlist of $site_module"
  }
  lappend site_cells [llength [get_cells $site/*]]
}
if {[llength [lsort -unique $site_cells]] != 1 || [lindex $site_cells 0] == 0} {
  error "flat_timing: the site copies hold $site_cells cells"
}

proc owner {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::sites ? $first : "top"}]
}

# Parasitics
set top_spef [setting TOP_SPEF]
set site_spefs [setting SITE_SPEF]
if {[llength $site_spefs] == 1} {
  set site_spefs [lrepeat [llength $sites] $site_spefs]
} elseif {[llength $site_spefs] != [llength $sites]} {
  error "flat_timing: SITE_SPEF names [llength $site_spefs] files for [llength $sites] site copies"
}
set spef_files {}
if {$top_spef ne "none"} {
  lappend spef_files [list [require_file $top_spef] $top_module ""]
} else {
  lappend failed top_spef_missing
}
foreach site $sites path $site_spefs {
  lappend spef_files [list [require_file $path] $site_module $site]
}

# OpenSTA's with_output_to_variable runs its body outside the caller's scope
# and drops its errors, so reports are captured here instead.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error $result
  }
  return $text
}

proc write_report {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

proc spef_header {path key} {
  set channel [open $path]
  set value ""
  while {[gets $channel line] >= 0 && ![string match "\\*D_NET*" $line]} {
    if {[regexp "^\\*$key\\s+\"?(\[^\"\]+)\"?" $line -> value]} {
      break
    }
  }
  close $channel
  return $value
}

# Names that a SPEF could not place are counted, because a SPEF of an older
# netlist still annotates most nets.
proc read_parasitics {files} {
  set misses 0
  foreach entry $files {
    lassign $entry path module instance
    set options [expr {$instance eq "" ? {} : [list -path $instance]}]
    sta::set_path_divider [spef_header $path DIVIDER]
    set messages [capture { read_spef {*}$options $path }]
    sta::set_path_divider /
    set lines [regexp -all -inline -line {^Warning.*not found.*$} $messages]
    if {[llength $lines]} {
      puts "flat_timing: [llength $lines] names of $path not found under [expr {$instance eq {} ? {the top} : $instance}], first: [lindex $lines 0]"
    }
    incr misses [llength $lines]
  }
  return $misses
}

# A SPEF that covers under 90% of its level's nets is taken as cut short.
set spef_nets 0
foreach entry $spef_files {
  lassign $entry path module instance
  if {[spef_header $path DESIGN] ne $module} {
    error "flat_timing: $path is the SPEF of [spef_header $path DESIGN], not of $module"
  }
  set channel [open $path]
  set count [regexp -all -line {^\*D_NET} [read $channel]]
  close $channel
  set nets [llength [get_nets [expr {$instance eq "" ? "*" : "$instance/*"}]]]
  puts "flat_timing: $count nets in $path for the $nets nets of [expr {$instance eq {} ? $module : $instance}]"
  if {$count < 0.9 * $nets} {
    lappend failed spef_short
  }
  incr spef_nets $count
}
if {[read_parasitics $spef_files] > 0} {
  lappend failed spef_names
}

# Port delays
# The SDC counts its port delays from the register nearest the mean clock
# arrival, which the top's own sign-off takes over the top's registers. Flat,
# the procedure that the SDC sources would average over the sites' registers as
# well, so each time it is sourced its register list is cut back to the top's.
proc top_latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      if {[owner [get_full_name $pin]] eq "top"} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

proc keep_top_registers {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  interp alias {} ::clock_arrival::latencies {} top_latencies
}
trace add execution source leave keep_top_registers

# Constraints
set ::clock_tree_built 1
set sdc [require_file [file join [setting SDC_DIR [file join $root flow $top_module]] $mode.sdc]]
source $sdc
trace remove execution source leave keep_top_registers
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "flat_timing: $clock port delays count from $pin"
  if {[owner $pin] ne "top"} {
    lappend failed reference_pin
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's set_load does not reach nets whose reduced model an arrival
# query already built, so the parasitics are read again.
read_parasitics $spef_files

# Annotation
set annotation [capture { report_parasitic_annotation -report_unannotated }]
write_report $reports/annotation.rpt $annotation
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "flat_timing: cannot read report_parasitic_annotation"
}

proc is_floating {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    return [expr {[llength $net] && ![llength [get_pins -quiet -of_objects $net]]}]
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1}]
}

set section ""
set unannotated [dict create top 0 site 0 floating 0]
set partial_drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set name [string map {\\ {}} $name]
    if {[is_floating $name]} {
      dict incr unannotated floating
    } else {
      dict incr unannotated [expr {[owner $name] eq "top" ? "top" : "site"}]
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    dict set partial_drivers $driver {}
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    dict lappend partial_drivers $driver $load
  }
}

# Without the top's SPEF only nets that stay inside one site can be judged.
set partial [dict create top 0 site 0]
dict for {driver loads} $partial_drivers {
  set level [owner $driver]
  foreach load $loads {
    if {[owner $load] ne $level} {
      set level top
    }
  }
  dict incr partial [expr {$level eq "top" ? "top" : "site"}]
}
set judged [expr {[dict get $unannotated site] + [dict get $partial site]}]
if {$top_spef ne "none"} {
  incr judged [expr {[dict get $unannotated top] + [dict get $partial top]}]
}
if {$judged > 0} {
  lappend failed annotation
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$setup_wns < 0} {
  lappend failed setup
}
if {$hold_wns < 0} {
  lappend failed hold
}

# Failing endpoints by level
set misses [dict create max {top 0 sites 0} min {top 0 sites 0}]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -1e-6] {
    set level [expr {[owner [get_full_name [get_property $path endpoint]]] eq "top" ? "top" : "sites"}]
    dict set misses $side $level [expr {[dict get $misses $side $level] + 1}]
  }
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_tns -max -digits 3
report_tns -min -digits 3

# Paths across the site boundary
# Registers and memories on each side, so that a crossing counts from one
# register to another and ports are judged apart. Paths inside the sites are
# listed too, for comparison with the site's own sign-off.
set top_registers {}
set site_registers {}
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter is_memory *]] {
  if {[owner [get_full_name $cell]] eq "top"} {
    lappend top_registers $cell
  } else {
    lappend site_registers $cell
  }
}
set site_pins [get_pins [lmap site $sites { string cat $site /* }]]
set site_inputs [lmap pin $site_pins {
  if {[get_property $pin direction] ne "input" || [string match */clk [get_full_name $pin]]} continue
  set pin
}]
set site_outputs [get_pins -filter "direction == output" [lmap site $sites { string cat $site /* }]]
set crossings [list \
  inside_site [list -from $site_registers -to $site_registers] \
  into_site [list -from $top_registers -through $site_inputs -to $site_registers] \
  out_of_site [list -from $site_registers -through $site_outputs -to $top_registers] \
  port_to_site [list -from [all_inputs -no_clocks] -through $site_inputs] \
  site_to_port [list -through $site_outputs -to [all_outputs]]]

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "[format %.3f [get_property $path slack]] from $start to $end"
}

set boundary [dict create]
file delete $reports/boundary.rpt
foreach {name options} $crossings {
  foreach side {max min} {
    set paths [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      dict set boundary $name $side [get_property [lindex $paths 0] slack]
      puts "flat_timing: worst $name [expr {$side eq "max" ? "setup" : "hold"}] [path_line [lindex $paths 0]]"
    } else {
      dict set boundary $name $side none
      lappend failed ${name}_${side}_unreached
    }
    set channel [open $reports/boundary.rpt a]
    puts $channel "$name, [expr {$side eq "max" ? "setup" : "hold"}]\n"
    close $channel
    report_checks {*}$options -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $reports/boundary.rpt
  }
}

# Unconstrained endpoints
# check_setup prints nothing when every endpoint is constrained.
set unconstrained_text [capture { check_setup -verbose -unconstrained_endpoints }]
write_report $reports/unconstrained.rpt $unconstrained_text
if {[string trim $unconstrained_text] eq ""} {
  set unconstrained 0
} elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained]} {
  error "flat_timing: cannot read check_setup: [lindex [split $unconstrained_text \n] 0]"
}
if {$unconstrained > 0} {
  lappend failed unconstrained
}

# Slew, capacitance and fanout
# A miss on a net that crosses a site boundary fails the case, because each
# level's sign-off sees only its own part of such a net. Misses on nets of
# one level are that level's to judge, so they are only counted.
set electrical [capture { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 }]
write_report $reports/electrical.rpt $electrical

proc net_levels {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "flat_timing: cannot find $name of the electrical report"
  }
  set levels {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set connected [$iterator next]
    if {![$connected is_hierarchical]} {
      lappend levels [owner [get_full_name $connected]]
    }
  }
  $iterator finish
  return [lsort -unique $levels]
}

# Loads on the pin's net that drive something. Sign-off's fanout check
# leaves antenna diodes out, and OpenSTA counts them, so a boundary fanout
# miss counts again without cells that have no output.
proc driving_loads {name} {
  set count 0
  set iterator [[sta::find_pin $name] connected_pin_iterator]
  while {[$iterator has_next]} {
    set connected [$iterator next]
    if {[$connected is_hierarchical] || [get_property $connected direction] ne "input"} continue
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $connected]]
    if {$cell eq "" || [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

set boundary_violations [dict create slew 0 capacitance 0 fanout 0]
set diode_fanouts 0
set level_violations [dict create slew 0 capacitance 0 fanout 0]
set boundary_lines {}
foreach line [split $electrical \n] {
  regexp {^max (slew|capacitance|fanout)} $line -> check
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s} $line -> pin limit figure]} {
    error "flat_timing: cannot read the electrical report line '$line'"
  }
  set levels [net_levels $pin]
  if {[llength $levels] > 1 && $check eq "fanout" && [driving_loads $pin] <= $limit} {
    puts "boundary_fanout_with_diodes mode=$mode corner=$corner pin=$pin figure=$figure limit=$limit without_diodes=[driving_loads $pin]"
    incr diode_fanouts
  } elseif {[llength $levels] > 1} {
    dict incr boundary_violations $check
    lappend boundary_lines "boundary_miss mode=$mode corner=$corner check=max_$check pin=$pin figure=$figure limit=$limit levels=[join $levels ,]"
  } else {
    dict incr level_violations $check
  }
}
write_report $reports/boundary_electrical.rpt [join $boundary_lines \n]
foreach line $boundary_lines {
  puts $line
}
if {[llength $boundary_lines]} {
  lappend failed boundary_electrical
}

# Clock arrival at the site pins and at the registers
proc span {values} {
  if {![llength $values]} {
    return none
  }
  return [format %.3f:%.3f [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set clock_lines [list [format "%-10s %12s %16s %8s" level clk_pin_late flops_early:late flops]]
set arrivals [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set level [owner [get_full_name $pin]]
  dict lappend arrivals $level,early [get_property $pin arrival_min_rise]
  dict lappend arrivals $level,late [get_property $pin arrival_max_rise]
}
set pin_arrivals {}
set site_early {}
set site_late {}
foreach site $sites {
  set pins [get_pins -of_objects [get_nets $site/clk]]
  set late [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  lappend pin_arrivals $late
  lappend site_early {*}[dict get $arrivals $site,early]
  lappend site_late {*}[dict get $arrivals $site,late]
  lappend clock_lines [format "%-10s %12.3f %16s %8d" $site $late \
    [span [concat [dict get $arrivals $site,early] [dict get $arrivals $site,late]]] \
    [llength [dict get $arrivals $site,late]]]
}
lappend clock_lines [format "%-10s %12s %16s %8d" top - \
  [span [concat [dict get $arrivals top,early] [dict get $arrivals top,late]]] \
  [llength [dict get $arrivals top,late]]]
write_report $reports/clock.rpt [join $clock_lines \n]
puts [join $clock_lines \n]

# Summary
proc ns {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.3f $value]
}

if {[llength $failed]} {
  set result [expr {$failed eq "top_spef_missing" ? "INCOMPLETE" : "FAIL"}]
} else {
  set result PASS
}
set summary [list flat_timing mode=$mode corner=$corner result=$result \
  setup_wns=[ns $setup_wns] setup_tns=[ns $setup_tns] hold_wns=[ns $hold_wns] hold_tns=[ns $hold_tns]]
foreach {side check} {max setup min hold} {
  lappend summary ${check}_misses=top:[dict get $misses $side top],sites:[dict get $misses $side sites]
}
foreach name [dict keys $boundary] {
  lappend summary ${name}_setup=[ns [dict get $boundary $name max]] ${name}_hold=[ns [dict get $boundary $name min]]
}
lappend summary unconstrained=$unconstrained \
  boundary_max_slew=[dict get $boundary_violations slew] boundary_max_cap=[dict get $boundary_violations capacitance] \
  boundary_max_fanout=[dict get $boundary_violations fanout] boundary_fanout_with_diodes=$diode_fanouts one_level_max_slew=[dict get $level_violations slew] \
  one_level_max_cap=[dict get $level_violations capacitance] one_level_max_fanout=[dict get $level_violations fanout] \
  spef_nets=$spef_nets unannotated=[expr {[dict get $unannotated top] + [dict get $unannotated site]}] \
  partial=[expr {[dict get $partial top] + [dict get $partial site]}] floating=[dict get $unannotated floating] \
  top_spef=[expr {$top_spef eq "none" ? "none" : "read"}] \
  site_clk_pins=[span $pin_arrivals] site_flops=[span [concat $site_early $site_late]] \
  top_flops=[span [concat [dict get $arrivals top,early] [dict get $arrivals top,late]]] \
  failed=[expr {[llength $failed] ? [join $failed ,] : "none"}]
write_report $reports/summary.txt [join $summary]
puts [join $summary]
exit [expr {$result eq "PASS" ? 0 : 1}]
