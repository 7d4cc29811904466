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

# Site constraints, with every port budget set to zero
# The slack of a port at zero budget is the most that the top may take there.
set ::clock_tree_built 1
source [require_file [file join [setting SDC_DIR] $mode.sdc]]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set outside [at_mean_arrival clk]
set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in {rst_n scan_enable scan_mode}} continue
  set port
}]
set_input_delay {*}$outside -max 0.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 0.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
puts "site_budgets: site budgets count from [lindex $outside end] at [format %.3f [mean_clock_arrival clk]] ns"

set zero [dict create]
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "site_budgets: no $side path at the site's port $name"
    }
    dict set zero $name $side [get_property [lindex $paths 0] slack]
  }
}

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

# Figures
# Setup: the top takes the zero-budget slack less the flat slack. Hold: the
# flat slack less the zero-budget slack, which is negative where the top
# needs the site to hold its data longer than its own register does.
set table [open [setting TABLE] w]
puts $table [join {group side figure site port flat_slack zero_slack kind repair startpoint endpoint
  launch_latency start_arrival boundary_arrival clock_pin} \t]
set worst [dict create]
set channel [open [require_file [setting FLAT]]]
gets $channel header
set columns [split $header \t]
set rows 0
while {[gets $channel line] >= 0} {
  foreach column $columns value [split $line \t] {
    set row($column) $value
  }
  if {$row(kind) eq "none"} {
    continue
  }
  if {![dict exists $zero $row(port)]} {
    error "site_budgets: the flat top has a site pin $row(port) that the site lacks"
  }
  set zero_slack [dict get $zero $row(port) $row(side)]
  if {$row(side) eq "max"} {
    set figure [expr {$zero_slack - $row(slack)}]
    set clock_pin $row(clock_pin_early)
  } else {
    set figure [expr {$row(slack) - $zero_slack}]
    set clock_pin $row(clock_pin_late)
  }
  set name [group $row(port) $row(direction)]
  puts $table [join [list $name $row(side) [format %.3f $figure] $row(site) $row(port) $row(slack) $zero_slack $row(kind) \
    $row(repair) $row(startpoint) $row(endpoint) $row(launch_latency) $row(start_arrival) $row(boundary_arrival) $clock_pin] \t]
  foreach class [list all [expr {$row(repair) eq "-" ? "clean" : "repair"}]] {
    set key [list $name $row(side) $class]
    if {![dict exists $worst $key] ||
        ($row(side) eq "max" && $figure > [lindex [dict get $worst $key] 0]) ||
        ($row(side) eq "min" && $figure < [lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $figure $row(site)/$row(port) $row(kind)]
    }
  }
  incr rows
}
close $channel
close $table
if {$rows == 0} {
  error "site_budgets: [setting FLAT] holds no path"
}

# One line a group and side
# clean is the worst over paths whose top side meets its slew and
# capacitance limits; repair the worst over the rest.
foreach key [lsort [dict keys $worst]] {
  lassign $key name side class
  if {$class ne "all"} {
    continue
  }
  lassign [dict get $worst $key] figure at kind
  set line [list site_budgets mode=$mode corner=$corner group=$name side=[expr {$side eq "max" ? "setup" : "hold"}] \
    figure=[format %.3f $figure] at=$at kind=$kind]
  foreach class {clean repair} {
    if {[dict exists $worst [list $name $side $class]]} {
      lassign [dict get $worst [list $name $side $class]] figure at
      lappend line $class=[format %.3f $figure] ${class}_at=$at
    } else {
      lappend line $class=none
    }
  }
  puts [join $line]
}
