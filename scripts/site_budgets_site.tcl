# Site port budgets that make the routed site alone time as it does in the flat top

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "site_budgets: $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    error "site_budgets: cannot read $path"
  }
  return $path
}

set mode [setting MODE]
set corner [setting CORNER]

# Site alone
array unset views
source [require_file [setting SITE_VIEWS]]
foreach lib $views([string toupper $corner]_LIB_FILES) {
  read_liberty [require_file $lib]
}
read_db [require_file [setting SITE_DB]]
set spef [require_file [setting SITE_SPEF]]

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  read_spef $::spef
  sta::set_path_divider /
}
read_parasitics

# Site constraints
# In shift the resets come straight from the reset pins, and every path
# through a flip-flop's reset pin is bounded rather than budgeted, so the
# clear arcs stay out of that mode's figures
if {$mode eq "shift"} {
  set ::flow_clear_arcs_off 1
}
set ::clock_tree_built 1
source [require_file [file join [setting SDC_DIR] $mode.sdc]]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set outside [at_mean_arrival clk]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
puts "site_budgets: site budgets count from [lindex $outside end] at [format %.3f [mean_clock_arrival clk]] ns"

set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {rst_n scan_enable scan_mode}} continue
  set port
}]
set ports [concat $data_inputs [all_outputs]]

# Worst slack of each port and side
proc port_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set paths [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "site_budgets: no $side path at the site's port $name"
      }
      dict set slacks $name $side [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

# Slacks with the site's own budgets
set budgeted [port_slacks $ports]

# Slacks with every budget at zero
# The slack of a port at zero budget is the most that the top may take there.
set_input_delay {*}$outside -max 0.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 0.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
set zero [port_slacks $ports]

# Port groups, as the site's constraints set them
proc group {port direction} {
  foreach {pattern name} {fmt_* formatter line_* fetch csr_valid request csr_write request csr_address* address
                          csr_write_data* write_data csr_error error csr_* answer rejoin_* rejoin scan_* scan} {
    if {[string match $pattern $port]} {
      return ${name}_[expr {$direction eq "input" ? "in" : "out"}]
    }
  }
  error "site_budgets: $port belongs to no port group"
}

# Figures, budgets and margins
# Setup: the top takes the zero-budget slack less the flat slack. Hold: the
# flat slack less the zero-budget slack, which is negative where the top
# needs the site to hold its data longer than its own register does.
# A budget moves every path through its port by the same time, for inputs
# and outputs alike, so it is the zero-budget slack less the budgeted slack
# in setup and the reverse in hold. Either way the margin comes to the flat
# slack less the budgeted slack.
# A bound path (the scan ports in func) has its flat slack against the
# top's set_max_delay, not against the clock that the budget counts from.
# Such a port, and one that the top leaves untimed, is reported as not
# judged and takes no part in the margin.
set table [open [setting TABLE] w]
puts $table [join {group side figure budget margin site port flat_slack zero_slack budget_slack kind repair startpoint
  endpoint launch_latency start_arrival boundary_arrival clock_pin} \t]
set worst [dict create]
set margins [dict create]
set unjudged [dict create]
set channel [open [require_file [setting FLAT]]]
gets $channel header
set columns [split $header \t]
set rows 0
while {[gets $channel line] >= 0} {
  foreach column $columns value [split $line \t] {
    set row($column) $value
  }
  if {![dict exists $zero $row(port)]} {
    error "site_budgets: the flat top has a site pin $row(port) that the site lacks"
  }
  set name [group $row(port) $row(direction)]
  set zero_slack [dict get $zero $row(port) $row(side)]
  set budget_slack [dict get $budgeted $row(port) $row(side)]
  if {$row(side) eq "max"} {
    set budget [expr {$zero_slack - $budget_slack}]
  } else {
    set budget [expr {$budget_slack - $zero_slack}]
  }
  if {$row(kind) ne "clocked"} {
    dict incr unjudged [list $name $row(side)]
  }

  if {$row(kind) eq "none"} {
    puts $table [join [list $name $row(side) - [format %.3f $budget] - $row(site) $row(port) none $zero_slack $budget_slack none] \t]
    if {![dict exists $worst [list $name $row(side) all]]} {
      dict set worst [list $name $row(side) untimed] [list none $row(site)/$row(port) none $budget]
    }
    continue
  }

  if {$row(side) eq "max"} {
    set figure [expr {$zero_slack - $row(slack)}]
    set margin [expr {$budget - $figure}]
    set clock_pin $row(clock_pin_early)
  } else {
    set figure [expr {$row(slack) - $zero_slack}]
    set margin [expr {$figure - $budget}]
    set clock_pin $row(clock_pin_late)
  }
  set at $row(site)/$row(port)
  puts $table [join [list $name $row(side) [format %.3f $figure] [format %.3f $budget] \
    [expr {$row(kind) eq "clocked" ? [format %.3f $margin] : "-"}] $row(site) $row(port) $row(slack) $zero_slack $budget_slack \
    $row(kind) $row(repair) $row(startpoint) $row(endpoint) $row(launch_latency) $row(start_arrival) $row(boundary_arrival) \
    $clock_pin] \t]
  foreach class [list all [expr {$row(repair) eq "-" ? "clean" : "repair"}]] {
    set key [list $name $row(side) $class]
    if {![dict exists $worst $key] ||
        ($row(side) eq "max" && $figure > [lindex [dict get $worst $key] 0]) ||
        ($row(side) eq "min" && $figure < [lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $figure $at $row(kind) $budget]
    }
  }
  dict unset worst [list $name $row(side) untimed]
  set key [list $name $row(side)]
  if {$row(kind) eq "clocked" && (![dict exists $margins $key] || $margin < [lindex [dict get $margins $key] 0])} {
    dict set margins $key [list $margin $at $budget]
  }
  incr rows
}
close $channel
close $table
if {$rows == 0} {
  error "site_budgets: [setting FLAT] holds no path"
}

# One line a group and side
# clean is the worst figure over paths whose top side meets its slew and
# capacitance limits, repair the worst over the rest. The margin is the
# worst over the group's ports and can fall at another port than the
# worst figure does.
foreach key [lsort [dict keys $worst]] {
  lassign $key name side class
  if {$class ni {all untimed}} {
    continue
  }
  lassign [dict get $worst $key] figure at kind budget
  set line [list site_budgets mode=$mode corner=$corner group=$name side=[expr {$side eq "max" ? "setup" : "hold"}]]
  if {$class eq "untimed"} {
    lappend line figure=none kind=none budget=[format %.3f $budget] margin=none
  } else {
    lappend line figure=[format %.3f $figure] at=$at kind=$kind
    if {[dict exists $margins [list $name $side]]} {
      lassign [dict get $margins [list $name $side]] margin margin_at budget
      lappend line budget=[format %.3f $budget] margin=[format %.3f $margin] margin_at=$margin_at
    } else {
      lappend line budget=[format %.3f $budget] margin=none
    }
  }
  if {[dict exists $unjudged [list $name $side]]} {
    lappend line not_judged=[dict get $unjudged [list $name $side]]
  }
  if {$class eq "all"} {
    foreach class {clean repair} {
      if {[dict exists $worst [list $name $side $class]]} {
        lassign [dict get $worst [list $name $side $class]] figure at
        lappend line $class=[format %.3f $figure] ${class}_at=$at
      } else {
        lappend line $class=none
      }
    }
  }
  puts [join $line]
}
