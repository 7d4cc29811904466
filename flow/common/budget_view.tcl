# Budget view of a level: its timing view for one corner with each input's
# setup constraint raised to what the level's port budget asks of the top
#
# The level was built with its inputs arriving at their budgeted times, and
# its timing view gives the setup that its registers need, which is less.
# The top, built against the view, may then deliver an input later than its
# budget and still meet timing, as release 1.3's top did on the register
# bus (0.87 and 1.03 ns later than release 1.2's). The top's flow reads this
# view in place of the timing view, so that its repair meets the budgets;
# sign-off, the hand-off and the top's own views keep the timing view.
#
# An input's budgeted arrival A is its input delay in the level's
# constraints plus the late clock arrival of the reference register named
# by -reference_pin, counted from the level's clock pin. The top checks the
# input at its clock pin's arrival plus the period, less its setup
# uncertainty U and the view's setup S, so S = period - U - A makes the top
# deliver the input by A. Each setup value of the view is raised to that
# where it is lower. Hold and the outputs keep the view's values: their
# budgets are judged on the built top only (scripts/site_budgets.sh).
#
# Settings (environment): VIEWS, CORNER, DB, SPEF, SDC, LIBERTY (the timing
# view), OUTPUT (the budget view), REPORT (one line a raised pin), UNBUDGETED
# (patterns of inputs whose input delay is no budget, such as ports that the
# top bounds instead).

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set corner $::env(CORNER)
foreach file $views([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set_cmd_units -time ns

# The budgets as the constraints give them
# Each set_input_delay with a late figure is recorded with its ports and
# reference pin before it runs, and so is the setup uncertainty.
set recorded {}
set setup_uncertainty ""
rename set_input_delay budget_set_input_delay
proc set_input_delay {args} {
  global recorded
  set reference ""
  set late 1
  set value ""
  set objects ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock - -clock_fall - -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {
        if {$word eq "-clock"} {
          incr index
        }
      }
      -reference_pin {
        incr index
        set reference [lindex $args $index]
      }
      -max { }
      -min { set late 0 }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$late} {
    set ports {}
    foreach port [lmap object [get_ports $objects] {get_full_name $object}] {
      set budgeted 1
      foreach pattern $::env(UNBUDGETED) {
        if {[string match $pattern $port]} {
          set budgeted 0
        }
      }
      if {$budgeted} {
        lappend ports $port
      }
    }
    lappend recorded [list $value $reference $ports]
  }
  uplevel 1 [list budget_set_input_delay {*}$args]
}
rename set_clock_uncertainty budget_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  global setup_uncertainty
  if {[lsearch -exact $args -setup] >= 0} {
    set setup_uncertainty [lindex $args [expr {[lsearch -exact $args -setup] + 1}]]
  }
  uplevel 1 [list budget_set_clock_uncertainty {*}$args]
}
set ::flow_scan_enable_free 1
set ::writing_views 1
read_constraints $::env(SDC)
rename set_input_delay ""
rename budget_set_input_delay set_input_delay
rename set_clock_uncertainty ""
rename budget_set_clock_uncertainty set_clock_uncertainty
if {$setup_uncertainty eq ""} {
  error "budget_view: $::env(SDC) sets no setup uncertainty"
}
set clocks [get_clocks *]
if {[llength $clocks] != 1} {
  error "budget_view: expected one clock in $::env(SDC), found [llength $clocks]"
}
set period [get_property $clocks period]

# Setup each input's budget asks for, the latest arrival where a port has two
set asked [dict create]
foreach record $recorded {
  lassign $record value reference ports
  if {$reference eq ""} {
    error "budget_view: an input delay of $value ns on [lindex $ports 0] has no reference pin"
  }
  set arrival [expr {$value + [get_property [get_pins $reference] arrival_max_rise]}]
  set setup [expr {$period - $setup_uncertainty - $arrival}]
  foreach port $ports {
    if {![dict exists $asked $port] || $setup < [dict get $asked $port]} {
      dict set asked $port $setup
    }
  }
}
puts [format "budget_view: %d inputs budgeted, period %.3f ns, setup uncertainty %.3f ns" \
  [dict size $asked] $period $setup_uncertainty]

# The view, with each budgeted input's setup values raised
proc budget_raise {value budget} {
  if {$value < $budget} {
    return [format %.5f $budget]
  }
  return $value
}
set channel [open $::env(LIBERTY)]
set lines [split [read $channel] \n]
close $channel
set output {}
set report {}
set pin ""
set in_setup 0
set raised 0
set seen [dict create]
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set in_setup 0
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set in_setup 0
    set related ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*setup_rising\s*;} $line]} {
    set in_setup [expr {$pin ne "" && [dict exists $asked $pin]}]
  } elseif {$in_setup && [regexp {^(\s*values\s*\()(.*)(\)\s*;\s*)$} $line -> head body tail]} {
    set budget [dict get $asked $pin]
    set new_body [regsub -all {[-+0-9.eE]+} $body "\[budget_raise & $budget\]"]
    set new_body [subst -nobackslashes -novariables $new_body]
    if {$new_body ne $body} {
      lappend report [format "%-24s setup %s -> %s (budget %.5f ns)" $pin [string trim $body] [string trim $new_body] $budget]
      incr raised
    }
    dict set seen $pin 1
    set line $head$new_body$tail
  } elseif {$in_setup && [regexp {^\s*values\s*\(} $line]} {
    error "budget_view: a setup table of $pin spans lines, which this script does not read"
  }
  lappend output $line
}
set missing [lmap port [dict keys $asked] { if {[dict exists $seen $port]} continue; set port }]
if {[llength $missing]} {
  error "budget_view: no setup constraint in $::env(LIBERTY) for budgeted inputs [lrange $missing 0 9]"
}

set channel [open $::env(OUTPUT).partial w]
puts -nonewline $channel [join $output \n]
close $channel
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
set channel [open $::env(REPORT) w]
puts $channel "# Generated by flow/common/budget_view.tcl from $::env(LIBERTY): setup values raised to the port budgets"
puts $channel [join $report \n]
close $channel
puts "budget_view: $raised setup tables raised of [dict size $asked] budgeted inputs, written to $::env(OUTPUT)"
