# Pin limits of a level's timing view, from the cells behind its ports
# write_timing_model writes no max_capacitance, max_transition, max_fanout or
# fanout_load on the pins, so they are added to its output afterwards, which
# also leaves the rest of the view exactly as the top was built against it.

set corner $::env(CORNER)
source $::env(VIEWS)
foreach file $views([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(DB)
read_spef $::env(SPEF)
set_cmd_units -capacitance pF -time ns

# View as written
set channel [open $::env(LIBERTY)]
fconfigure $channel -translation binary
set lines [split [read $channel] \n]
close $channel
set header [join [lrange $lines 0 40] \n]
set library [[ord::get_db_block] getName]_$corner
if {![regexp -line "^library \\(\"?$library\"?\\)" $header]} {
  error "$::env(LIBERTY) is not the library $library"
}
if {![regexp -line {^\s*capacitive_load_unit\s*\(1,\s*pF\);} $header] ||
    ![regexp -line {^\s*time_unit\s*:\s*"1ns";} $header]} {
  error "$::env(LIBERTY): expected capacitance in pF and time in ns"
}

# Pins of the view
# Each pin's own capacitance is kept, and where its direction line is.
set pin ""
set view_pins [dict create]
set number -1
foreach line $lines {
  incr number
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    dict set view_pins $pin {}
  } elseif {[regexp {^\s*(bus|timing|internal_power)\s*\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:} $line -> indent]} {
    dict set view_pins $pin direction_line $number
    dict set view_pins $pin indent $indent
  } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> capacitance]} {
    dict set view_pins $pin capacitance $capacitance
  }
}

proc capture {script} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $script} result]
  set text [utl::redirectStringEnd]
  if {$status} {
    return -code error $result
  }
  return $text
}

# Limit and figure of each checked pin on a net, from the verbose report
proc pin_checks {net check} {
  set text [capture { report_check_types -net $net -$check -verbose -max_count 100000 -digits 6 }]
  set label [string map {_ " "} $check]
  set figure_label [lindex $label end]
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+)} $line -> pin]} {
      set limit ""
    }
    regexp "^$label\\s+(\\S+)\$" $line -> limit
    if {[regexp "^$figure_label\\s+(\\S+)\$" $line -> figure]} {
      if {![string is double -strict $limit] || ![string is double -strict $figure]} {
        error "cannot read the $check check of $pin: $line"
      }
      dict set found $pin [list $limit $figure]
    }
  }
  return $found
}

proc leaf_pins {net direction} {
  return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

# Limits per port
# An output keeps its driver's limits. The top adds the view's pin
# capacitance to the net that the pin drives, and write_timing_model sets it
# to the level's own load on that net, so the capacitance limit stays whole
# as long as the two agree. The view carries no fanout, so the level's own
# fanout comes off the fanout limit.
# An input takes the lowest slew limit of the pins it drives and their count
# as its fanout load. Without a fanout_load the top counts a view pin as no
# fanout at all. The kit and the macros give each pin the default of 1.
# Antenna diodes drive nothing and sign-off's fanout check leaves them out,
# so they are not counted.
set attributes [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![dict exists $view_pins $name direction_line]} {
    error "port $name has no pin in $::env(LIBERTY)"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set attributes $name {}
    continue
  }
  set net [sta::find_net [[$bterm getNet] getName]]
  set direction [$bterm getIoType]
  set lines_out {}
  set detail ""

  if {$direction eq "OUTPUT"} {
    set drivers [leaf_pins $net output]
    if {[llength $drivers] != 1} {
      error "output $name is driven by [llength $drivers] cell pins"
    }
    set driver [get_full_name $drivers]
    set capacitance [pin_checks $net max_capacitance]
    if {![dict exists $capacitance $driver]} {
      error "no capacitance limit on $driver, the driver of $name"
    }
    lassign [dict get $capacitance $driver] limit load
    set carried [dict get $view_pins $name capacitance]
    if {abs($load - $carried) > 0.0005} {
      error "$name: the view's pin has [format %.4f $carried] pF, the parasitics give [format %.4f $load] pF"
    }
    if {$load >= $limit} {
      error "$driver, the driver of $name, already has [format %.4f $load] pF of its [format %.4f $limit] pF"
    }
    lappend lines_out [format "max_capacitance : %.4f;" $limit]
    set detail [format "(%s: own load %.4f pF, pin %.4f pF)" $driver $load $carried]
    set fanout [pin_checks $net max_fanout]
    if {[dict exists $fanout $driver]} {
      lassign [dict get $fanout $driver] limit count
      if {$count > $limit} {
        error "$driver, the driver of $name, already fans out to $count of $limit"
      }
      lappend lines_out [format "max_fanout : %g;" [expr {$limit - $count}]]
    }
  } elseif {$direction eq "INPUT"} {
    set loads [leaf_pins $net input]
    if {[llength $loads]} {
      set slew [pin_checks $net max_slew]
      set limits [lmap load $loads {
        set load [get_full_name $load]
        if {![dict exists $slew $load]} {
          error "no slew limit on $load, a load of $name"
        }
        lindex [dict get $slew $load] 0
      }]
      lappend lines_out [format "max_transition : %.4f;" [tcl::mathfunc::min {*}$limits]]
    }
    set counted [lmap load $loads {
      set master [[sta::sta_to_db_inst [$load instance]] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      set load
    }]
    lappend lines_out [format "fanout_load : %d;" [llength $counted]]
  } else {
    error "port $name is [string tolower $direction], which gets no limits here"
  }

  dict set attributes $name $lines_out
  puts [string trimright [format "%-28s %-6s %s %s" $name [string tolower $direction] [join $lines_out " "] $detail]]
}

set extra [lmap pin [dict keys $view_pins] { if {[dict exists $attributes $pin]} continue; set pin }]
if {[llength $extra]} {
  error "$::env(LIBERTY) has pins that the design lacks: [lrange $extra 0 9]"
}

# View with the limits
# Each pin's lines go right after its direction, in the pin's indent.
set insertions [dict create]
dict for {name lines_out} $attributes {
  set indent [dict get $view_pins $name indent]
  dict set insertions [dict get $view_pins $name direction_line] [lmap line $lines_out { string cat $indent $line }]
}
set output {}
set number -1
foreach line $lines {
  incr number
  lappend output $line
  if {[dict exists $insertions $number]} {
    lappend output {*}[dict get $insertions $number]
  }
}
set channel [open $::env(OUTPUT).partial w]
fconfigure $channel -translation binary
puts -nonewline $channel [join $output \n]
close $channel
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
puts "pin_limits: [dict size $attributes] pins written to $::env(OUTPUT)"
