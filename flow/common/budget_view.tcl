# Budget view of a level: its timing view for one corner with the
# constraints at its ports raised to what the level's port budgets ask of
# the top
#
# The level was built with its inputs arriving, and its outputs loaded, at
# their budgeted times, and its timing view gives what its registers need,
# which is less. The top, built against the view, may then deliver an input
# later, or take longer after an output, than its budget and still meet
# timing, as release 1.3's top did on the register bus (0.87 and 1.03 ns
# later than release 1.2's). The top's flow reads this view in place of the
# timing view, so that its repair meets the budgets; sign-off, the hand-off
# and the top's own views keep the timing view.
#
# Inputs. An input's budgeted arrival A is its late input delay plus the
# late clock arrival of the reference register named by -reference_pin,
# counted from the level's clock pin. The top checks the input at its clock
# pin's arrival plus the period, less its setup uncertainty U and the view's
# setup S, so S = period - U - A makes the top deliver the input by A. The
# view's setup is a single value worked out at an ideal input transition,
# while a slow edge at the pin delays the level's own path behind it (0.33 ns
# at 0.8 ns on the register bus, slow corner). Each budgeted input's setup
# therefore becomes a table over the pin's transition: the larger of the
# view's value and S, plus the loss of the pin's worst slack inside the
# level from an ideal edge to that transition, measured here.
#
# Outputs. An output's budget leaves the top its output delay D after the
# reference register's clock. The level meets it when its output arrives,
# counted from its clock pin, by B = period + R - U - D at the latest
# (R the reference register's late arrival) and by b = r + H - d at the
# earliest (r its early arrival, H the hold uncertainty, d the early output
# delay): B is the output's late arrival plus its setup slack in the level
# alone, b its early arrival less its hold slack. A view has one delay table
# for both sides of an output, so a view carries one side: OUTPUT_SIDE late
# shifts each budgeted output's delay tables up so that, at the level's own
# load, the top sees B, and early shifts them down so that it sees b. The
# top derates the view's arcs as it does its own cells (DERATE_SDC, the
# top's constraints), so the shift aims at B and b divided by the top's late
# and early cell derate. The top's flow reads the slow and typical views
# late and the fast view early, and a second slow view early for the slow
# corner's early delays, so that it repairs setup and hold against the
# budgets at both corners that scripts/site_budgets.sh judges.
#
# Input hold is left out: raising it to its budget would ask the top for
# hold buffers wherever its register launches before the level's registers'
# mean, which the latency alignment already rules out to within 0.03 ns, and
# scripts/site_budgets.sh judges it on the built top.
#
# Settings (environment): VIEWS, CORNER, DB, SPEF, SDC, LIBERTY (the timing
# view), OUTPUT (the budget view), LIBRARY_NAME (its library's name, so
# that two views of one corner can be read side by side), REPORT (one line
# a changed table), UNBUDGETED (patterns of ports whose delay is no budget,
# such as ports that the top bounds instead), OUTPUT_SIDE (late or early),
# DERATE_SDC (the constraints of the level that reads the view, for its
# cell delay derates).

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
# Budgets are read without the clear arcs, as the views that they go with
set ::flow_clear_arcs_off 1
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
# Each set_input_delay and set_output_delay is recorded with its sides,
# ports and reference pin before it runs, and so are the uncertainties.
set recorded {}
set uncertainty [dict create]
set side $::env(OUTPUT_SIDE)
if {$side ni {late early}} {
  error "budget_view: OUTPUT_SIDE is '$side', expected late or early"
}

proc budgeted_ports {objects} {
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
  return $ports
}

proc record_delay {direction arguments} {
  global recorded
  set reference ""
  set sides {late early}
  set value ""
  set objects ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock - -clock_fall - -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {
        if {$word eq "-clock"} {
          incr index
        }
      }
      -reference_pin {
        incr index
        set reference [lindex $arguments $index]
      }
      -max { set sides late }
      -min { set sides early }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  set ports [budgeted_ports $objects]
  if {[llength $ports]} {
    foreach one $sides {
      lappend recorded [list $direction $one $value $reference $ports]
    }
  }
}

foreach command {set_input_delay set_output_delay set_clock_uncertainty set_load} {
  rename $command budget_$command
}
proc set_input_delay {args} {
  record_delay input $args
  uplevel 1 [list budget_set_input_delay {*}$args]
}
proc set_output_delay {args} {
  record_delay output $args
  uplevel 1 [list budget_set_output_delay {*}$args]
}
proc set_clock_uncertainty {args} {
  global uncertainty
  foreach {flag name} {-setup setup -hold hold} {
    set index [lsearch -exact $args $flag]
    if {$index >= 0} {
      dict set uncertainty $name [lindex $args [expr {$index + 1}]]
    }
  }
  uplevel 1 [list budget_set_clock_uncertainty {*}$args]
}
# An output's load, where the constraints give it one value for the port
set loads [dict create]
proc set_load {args} {
  global loads
  if {[llength $args] == 2} {
    lassign $args value objects
    foreach port [get_ports -quiet $objects] {
      dict set loads [get_full_name $port] $value
    }
  }
  uplevel 1 [list budget_set_load {*}$args]
}
set ::flow_scan_enable_free 1
set ::writing_views 1
read_constraints $::env(SDC)
foreach command {set_input_delay set_output_delay set_clock_uncertainty set_load} {
  rename $command ""
  rename budget_$command $command
}
foreach name {setup hold} {
  if {![dict exists $uncertainty $name]} {
    error "budget_view: $::env(SDC) sets no $name uncertainty"
  }
}
set clocks [get_clocks *]
if {[llength $clocks] != 1} {
  error "budget_view: expected one clock in $::env(SDC), found [llength $clocks]"
}
set period [get_property $clocks period]

# What each budget asks: an input's setup (the smallest where a port has
# two), an output's latest arrival on the late side, its earliest on the
# early side
set setup_asked [dict create]
set late_asked [dict create]
set early_asked [dict create]
foreach record $recorded {
  lassign $record direction one value reference ports
  if {$reference eq ""} {
    error "budget_view: a delay of $value ns on [lindex $ports 0] has no reference pin"
  }
  set late_reference [get_property [get_pins $reference] arrival_max_rise]
  set early_reference [get_property [get_pins $reference] arrival_min_rise]
  foreach port $ports {
    if {$direction eq "input" && $one eq "late"} {
      set asked [expr {$period - [dict get $uncertainty setup] - ($value + $late_reference)}]
      if {![dict exists $setup_asked $port] || $asked < [dict get $setup_asked $port]} {
        dict set setup_asked $port $asked
      }
    } elseif {$direction eq "output" && $one eq "late"} {
      set asked [expr {$period + $late_reference - [dict get $uncertainty setup] - $value}]
      if {![dict exists $late_asked $port] || $asked < [dict get $late_asked $port]} {
        dict set late_asked $port $asked
      }
    } elseif {$direction eq "output"} {
      set asked [expr {$early_reference + [dict get $uncertainty hold] - $value}]
      if {![dict exists $early_asked $port] || $asked > [dict get $early_asked $port]} {
        dict set early_asked $port $asked
      }
    }
  }
}
puts [format "budget_view: %d inputs and %d outputs budgeted, period %.3f ns, setup uncertainty %.3f ns, hold %.3f ns, outputs %s" \
  [dict size $setup_asked] [dict size $late_asked] $period [dict get $uncertainty setup] [dict get $uncertainty hold] $side]

# Each budgeted input's loss of slack from an ideal edge to each transition
# of the table, with every budgeted input at that transition at once (a path
# starts at one port, so the ports do not interact)
set transitions {0.0 0.1 0.2 0.4 0.8 1.2 1.8 2.6}
proc worst_slack {port} {
  set path [find_timing_paths -from [get_ports $port] -path_delay max]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
set inputs [get_ports [dict keys $setup_asked]]
set losses [dict create]
foreach transition $transitions {
  set_input_transition $transition $inputs
  dict for {port asked} $setup_asked {
    set slack [worst_slack $port]
    if {$slack eq ""} {
      error "budget_view: no timed path from the budgeted input $port"
    }
    dict lappend losses $port $slack
  }
}
dict for {port slacks} $losses {
  set ideal [lindex $slacks 0]
  dict set losses $port [lmap slack $slacks {expr {$ideal - $slack}}]
}
set_input_transition 0.0 $inputs

# The top's cell delay derates, which it applies to this view's arcs
# Each set_timing_derate of the reading level's constraints that names no
# object and carries -cell_delay gives its -early or -late factor.
set derate [dict create early 1.0 late 1.0]
set channel [open $::env(DERATE_SDC)]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] ne "set_timing_derate" || "-cell_delay" ni $words} continue
  set numbers [lsearch -all -inline -regexp [lrange $words 1 end] {^[0-9.]+$}]
  set options [lsearch -all -inline -regexp [lrange $words 1 end] {^-}]
  if {[llength $numbers] != 1 || [llength $numbers] + [llength $options] != [llength $words] - 1} {
    error "budget_view: $::env(DERATE_SDC): a cell delay derate this script does not read: $line"
  }
  foreach one {early late} {
    if {"-$one" in $words} {
      dict set derate $one [lindex $numbers 0]
    }
  }
}
close $channel
puts "budget_view: the reading level's cell derates, early [dict get $derate early], late [dict get $derate late]"

# Each budgeted output's target on this view's side, B or b, from its
# arrival at the driver of its port (the level's own load) and its slack
# there. The level's own constraints check the output against the same
# budget, so B is the late arrival plus the setup slack, b the early
# arrival less the hold slack.
proc port_target {port side} {
  set delay [expr {$side eq "late" ? "max" : "min"}]
  set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
  if {$path eq ""} {
    error "budget_view: no timed path to the budgeted output $port"
  }
  set slack [get_property $path slack]
  set bterm [[ord::get_db_block] findBTerm $port]
  set drivers {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $drivers] != 1} {
    error "budget_view: the budgeted output $port has [llength $drivers] drivers"
  }
  set drivers [lindex $drivers 0]
  if {$side eq "late"} {
    set arrival [expr {max([get_property $drivers arrival_max_rise], [get_property $drivers arrival_max_fall])}]
    return [expr {$arrival + $slack}]
  }
  set arrival [expr {min([get_property $drivers arrival_min_rise], [get_property $drivers arrival_min_fall])}]
  return [expr {$arrival - $slack}]
}
set targets [dict create]
foreach port [dict keys [expr {$side eq "late" ? $late_asked : $early_asked}]] {
  if {![dict exists $loads $port]} {
    error "budget_view: $::env(SDC) gives the budgeted output $port no load"
  }
  dict set targets $port [expr {[port_target $port $side] / [dict get $derate $side]}]
}

# A delay table's value at a load, by straight lines between its points
proc table_value {indices values load} {
  set count [llength $indices]
  if {$count != [llength $values] || $count < 2} {
    error "budget_view: a delay table of [llength $values] values over $count loads"
  }
  set low 0
  while {$low < $count - 2 && [lindex $indices [expr {$low + 1}]] < $load} {
    incr low
  }
  lassign [lrange $indices $low [expr {$low + 1}]] x0 x1
  lassign [lrange $values $low [expr {$low + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The view, rewritten
# An input's setup table must be a single value, as write_timing_model
# writes it, and an output's delay table must lie on one line.
set template budget_transition
set channel [open $::env(LIBERTY)]
set lines [split [read $channel] \n]
close $channel
set output {}
set report {}
set pin ""
set in_setup 0
set in_delay 0
set changed 0
set template_written 0
set seen [dict create]
set index_line [format {index_1("%s");} [join [lmap value $transitions {format %.5f $value}] {, }]]
foreach line $lines {
  if {!$template_written && [regexp {^(\s*)lu_table_template\s*\(} $line -> indent]} {
    lappend output "${indent}lu_table_template($template) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  $index_line" "${indent}\}"
    set template_written 1
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set in_setup 0
    set in_delay 0
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set in_setup 0
    set in_delay 0
  } elseif {[regexp {^\s*timing_type\s*:\s*setup_rising\s*;} $line]} {
    set in_setup [expr {$pin ne "" && [dict exists $setup_asked $pin]}]
  } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
    set in_delay [expr {$pin ne "" && [dict exists $targets $pin]}]
  } elseif {$in_setup && [regexp {^(\s*)(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*$} $line -> indent edge]} {
    lappend output "${indent}${edge}_constraint($template) \{" "${indent}  $index_line"
    continue
  } elseif {$in_setup && [regexp {^\s*(rise|fall)_constraint\s*\(} $line]} {
    error "budget_view: a setup table of $pin is not a single value, which this script does not read"
  } elseif {$in_setup && [regexp {^(\s*values\s*\(\s*")([-+0-9.eE]+)("\s*\)\s*;\s*)$} $line -> head value tail]} {
    set base [expr {max($value, [dict get $setup_asked $pin])}]
    set table [lmap loss [dict get $losses $pin] {format %.5f [expr {$base + $loss}]}]
    lappend report [format "%-24s setup %s -> %s (budget %.5f ns)" $pin $value [join $table ,] [dict get $setup_asked $pin]]
    incr changed
    dict set seen $pin 1
    lappend output "$head[join $table ,]$tail"
    continue
  } elseif {$in_setup && [regexp {^\s*values\s*\(} $line]} {
    error "budget_view: a setup table of $pin is not a single value on one line, which this script does not read"
  } elseif {$in_delay && [regexp {^(\s*)cell_(rise|fall)\s*\(} $line]} {
    set in_delay 2
    set indices {}
  } elseif {$in_delay == 2 && [regexp {^\s*index_1\s*\(\s*"([-+0-9.eE, ]+)"\s*\)\s*;\s*$} $line -> body]} {
    set indices [lmap value [split $body ,] {string trim $value}]
  } elseif {$in_delay == 2 && [regexp {^(\s*values\s*\(\s*")([-+0-9.eE, ]+)("\s*\)\s*;\s*)$} $line -> head body tail]} {
    set values [lmap value [split $body ,] {string trim $value}]
    set at_load [table_value $indices $values [dict get $loads $pin]]
    set shift [expr {[dict get $targets $pin] - $at_load}]
    set shift [expr {$side eq "late" ? max(0.0, $shift) : min(0.0, $shift)}]
    set table [lmap value $values {format %.5f [expr {$value + $shift}]}]
    if {$shift != 0.0} {
      lappend report [format "%-24s delay %s %+.5f ns -> %s (%.5f ns at %.3f pF, seen by the top as %.5f ns)" \
        $pin $side $shift [join $table ,] [expr {$at_load + $shift}] [dict get $loads $pin] \
        [expr {($at_load + $shift) * [dict get $derate $side]}]]
      incr changed
    }
    dict set seen $pin 1
    lappend output "$head[join $table ,]$tail"
    set in_delay 1
    continue
  } elseif {$in_delay == 2 && [regexp {^\s*values\s*\(} $line]} {
    error "budget_view: a delay table of $pin spans lines, which this script does not read"
  } elseif {$in_delay && [regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
    set in_delay 1
  }
  lappend output $line
}
if {!$template_written} {
  error "budget_view: $::env(LIBERTY) has no lu_table_template to place the transition template beside"
}
set missing [lmap port [concat [dict keys $setup_asked] [dict keys $targets]] {
  if {[dict exists $seen $port]} continue
  set port
}]
if {[llength $missing]} {
  error "budget_view: no table in $::env(LIBERTY) for budgeted ports [lrange $missing 0 9]"
}

# The library's name
set named 0
for {set index 0} {$index < [llength $output]} {incr index} {
  if {[regexp {^library\s*\(\s*[^)]*\)(.*)$} [lindex $output $index] -> rest]} {
    lset output $index "library ($::env(LIBRARY_NAME))$rest"
    set named 1
    break
  }
}
if {!$named} {
  error "budget_view: no library statement in $::env(LIBERTY)"
}

set channel [open $::env(OUTPUT).partial w]
puts -nonewline $channel [join $output \n]
close $channel
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
set channel [open $::env(REPORT) w]
puts $channel "# Generated by flow/common/budget_view.tcl from $::env(LIBERTY): setup tables of budgeted inputs over the pin's transition, $side delay tables of budgeted outputs shifted to their budgets"
puts $channel [join $report \n]
close $channel
puts "budget_view: $changed tables written for [dict size $setup_asked] budgeted inputs and [dict size $targets] outputs, to $::env(OUTPUT)"
