# Instances of a placed or routed level, sorted by the step that made them

source $::env(VIEWS)
read_db $::env(DB)
foreach file $views(SLOW_LIB_FILES) {
  if {[string match $views(PLATFORM_DIR)/* $file]} {
    read_liberty $file
  }
}

set block [ord::get_db_block]
set design [$block getName]
set tie_cells [list [lindex $views(TIEHI_CELL_AND_PORT) 0] [lindex $views(TIELO_CELL_AND_PORT) 0]]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc is_repeater {master} {
  global repeater
  set name [$master getName]
  if {![info exists repeater($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeater($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $repeater($name)
}

# Kind of a synthesized cell, from its master's pins
proc kind_of {master} {
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    return "scan flip-flop"
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return "clock gate"
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return "flip-flop"
  }
  return "gate"
}

# Unit of a hierarchical name: its first part, without a generate index
proc unit_of_name {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return ""
  }
  regsub {\\?\[\d+\\?\]$} [string range $name 0 [expr {$dot - 1}]] {} unit
  return $unit
}

# Names that the flow's own steps give
# Each row: class, the step that names it, and a pattern for the name.
set name_rules {
  {"scan chains" "chain port buffers (scan stitching)" {^scan_(in|out)_buffer_\d+$}}
  {"port buffers" "buffer_ports" {^(input|output)\d+$}}
  {"port buffers" "scan_mode buffer (placement)" {^scan_mode_buffer\d*$}}
  {"clock trunk" "site trunk buffers" {^clock_trunk_(root|west_\d+|east_\d+|site\d+)$}}
  {"clock trunk" "logic tap root" {^clock_logic_root$}}
  {"clock delay cells" "latency alignment" {^clock_(trunk|logic|axi)_delay_\d+$}}
  {"clock delay cells" "bank macro advance" {^clock_bank\d_vector\d_delay_\d+$}}
  {"clock tree" "bank macro clock buffers" {^clock_bank\d_vector\d_buffer$}}
  {"clock tree" "tree builder delay buffers" {^delaybuf_\d+_}}
  {"clock tree" "tree builder buffers" {^clkbuf_}}
  {"hold buffers" "repair_timing -hold" {^hold\d+$}}
  {"repair repeaters" "place (timing-driven global placement)" {^place\d+$}}
  {"repair repeaters" "rebuffer (repair_timing)" {^rebuffer\d+$}}
  {"repair repeaters" "split (repair_timing)" {^split\d+$}}
  {"repair repeaters" "wire (repair_design)" {^wire\d+$}}
  {"repair repeaters" "fanout (repair_design)" {^fanout\d+$}}
  {"repair repeaters" "max_cap (repair_design)" {^max_cap\d+$}}
  {"repair repeaters" "load_slew (repair_design)" {^load_slew\d+$}}
  {"repair repeaters" "eco_buffer (ECO)" {^eco_buffer\d*$}}
  {"repair repeaters" "eco_load_buffer (ECO)" {^eco_load_buffer\d*$}}
  {"repair repeaters" "eco_split_buffer (ECO, loads split off a net with antenna diodes)" {^eco_split_buffer\d*$}}
  {"clock tree" "bank macro far pin buffers" {^clock_pin_buffer_\d+$}}
  {"clock tree" "macro row passage buffers" {^clock_crossing_buffer_\d+$}}
}

# Tie cells are named after their load, or after the design when they
# drive a port. The kind of that load is returned, or nothing when the name
# fits no load.
proc tie_load {inst} {
  global design
  set name [$inst getName]
  regsub {_\d+$} $name {} stem
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [$cell getName] ni [list $name $stem]} continue
      if {[[$cell getMaster] isBlock]} {
        return "macro pins"
      }
      return [expr {[kind_of [$cell getMaster]] in {"scan flip-flop" "flip-flop"} ? "flip-flops" : "other cells"}]
    }
    if {[llength [$net getBTerms]] && $design in [list $name $stem]} {
      return "ports"
    }
  }
  return ""
}

# Classes
# Every instance gets exactly one class and step. An instance that no rule
# names stays unclassified and fails the census.
set counts {}
set areas {}
set unclassified {}
set synthesized {}
set fill_count 0
set tie_count 0
set tied_pins 0
set fill_area 0.0
proc count {class step inst} {
  global counts areas
  set key [list $class $step]
  if {![dict exists $counts $key]} {
    dict set counts $key 0
    dict set areas $key 0.0
  }
  dict incr counts $key
  dict set areas $key [expr {[dict get $areas $key] + [area $inst]}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]

  # Macros, fill, decap, taps, diodes and ties, by master
  if {[$master isBlock]} {
    count macros $master_name $inst
    continue
  }
  if {[$master isFiller]} {
    if {[regexp {^FILLER_\d+_\d+$} $name]} {
      incr fill_count
      set fill_area [expr {$fill_area + [area $inst]}]
    } else {
      lappend unclassified "$name ($master_name)"
    }
    continue
  }
  if {[string match *decap* $master_name]} {
    count "tap, fill, decap" "decap" $inst
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    count "tap, fill, decap" "tap" $inst
    continue
  }
  if {$type eq "CORE_ANTENNACELL"} {
    if {[regexp {^ANTENNA_\d+$} $name]} {
      count "antenna diodes" "repair_antennas" $inst
    } elseif {[regexp {^block_diode_\d+$} $name]} {
      count "antenna diodes" "at the blocks' pins (global route, ECO)" $inst
    } elseif {$name eq "clock_trunk_root_diode"} {
      count "antenna diodes" "at the trunk root (clock tree)" $inst
    } elseif {[regexp {^clock_trunk_diode_\d+$} $name]} {
      count "antenna diodes" "at the trunk's gates (clock tree)" $inst
    } else {
      lappend unclassified "$name ($master_name)"
    }
    continue
  }
  if {$master_name in $tie_cells} {
    incr tie_count
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr tied_pins
          }
        }
      }
    }
    set load [tie_load $inst]
    if {$load ne ""} {
      count "tie cells" "repair_tie_fanout/share_ties, at $load" $inst
    } else {
      lappend unclassified "$name ($master_name)"
    }
    continue
  }

  # Gates of an engineering change, by its script's prefix
  if {[regexp {^eco(\d+)_} $name -> change]} {
    count "change gates" "engineering change $change (change.tcl)" $inst
    continue
  }

  # Cells that the flow's steps add, by name
  set found 0
  foreach rule $name_rules {
    lassign $rule class step pattern
    if {[regexp $pattern $name]} {
      if {![is_repeater $master] && ![string match *dlygate* $master_name]} {
        lappend unclassified "$name ($master_name is no buffer, inverter or delay cell)"
      } elseif {$class eq "clock tree" && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"
                && [[[$inst findITerm X] getNet] getNonDefaultRule] ne "NULL"} {
        count "clock trunk" "$step on trunk nets" $inst
      } else {
        count $class $step $inst
      }
      set found 1
      break
    }
  }
  if {$found} continue

  # Synthesized cells: named registers and clock gates of a unit, and
  # gates that synthesis named by number
  if {[regexp {^_\d+_$} $name] || ([unit_of_name $name] ne "" && [kind_of $master] ne "gate")} {
    dict set synthesized $inst 1
    continue
  }
  lappend unclassified "$name ($master_name)"
}

# Units of the synthesized gates
# A numbered gate counts with the unit of the first named register, clock
# gate or macro that it feeds, through other gates and buffers, or with the
# ports when it feeds only ports.
proc unit_downstream {inst} {
  global unit_memo
  set name [$inst getName]
  if {[info exists unit_memo($name)]} {
    return $unit_memo($name)
  }
  set unit [unit_of_name $name]
  if {$unit ne ""} {
    return $unit
  }
  if {[[$inst getMaster] isBlock]} {
    return [[$inst getMaster] getName]
  }
  set unit_memo($name) ""
  set ports 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set found [unit_downstream [$load getInst]]
      if {$found ne "" && $found ne "ports"} {
        set unit_memo($name) $found
        return $found
      }
      if {$found eq "ports"} {
        set ports 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set ports 1
    }
  }
  if {$ports} {
    set unit_memo($name) ports
  }
  return $unit_memo($name)
}
set units {}
set scan_flops 0
set plain_flops 0
foreach inst [dict keys $synthesized] {
  set kind [kind_of [$inst getMaster]]
  set unit [unit_downstream $inst]
  if {$unit eq ""} {
    lappend unclassified "[$inst getName] ([[$inst getMaster] getName]) feeds no unit and no port"
    continue
  }
  if {$kind eq "scan flip-flop"} {
    incr scan_flops
  } elseif {$kind eq "flip-flop"} {
    incr plain_flops
  }
  dict incr units [list $unit $kind]
  count "synthesized logic" $kind $inst
}

# Report by class
set total 0
set total_area 0.0
puts "Cell census of $design in $::env(DB)"
puts ""
puts [format "%-20s %-40s %7s %12s" class step cells "area um2"]
foreach key [lsort -index 0 [dict keys $counts]] {
  lassign $key class step
  puts [format "%-20s %-40s %7d %12.0f" $class $step [dict get $counts $key] [dict get $areas $key]]
  if {$class ne "macros"} {
    incr total [dict get $counts $key]
    set total_area [expr {$total_area + [dict get $areas $key]}]
  }
}
puts [format "%-20s %-40s %7d %12.0f" "cells" "fill and macros aside" $total $total_area]
puts [format "%-20s %-40s %7d %12.0f" "fill" "filler_placement" $fill_count $fill_area]
if {$tie_count} {
  puts [format "tied pins %d on %d tie cells, %.2f a tie" $tied_pins $tie_count [expr {double($tied_pins) / $tie_count}]]
}

# Synthesized logic by unit
puts ""
puts [format "%-24s %9s %9s %9s %9s %9s" unit "scan ff" "plain ff" "gates" "clk gates" total]
set unit_names [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
set sums {0 0 0 0}
foreach unit $unit_names {
  set row {}
  foreach kind {"scan flip-flop" "flip-flop" "gate" "clock gate"} {
    lappend row [expr {[dict exists $units [list $unit $kind]] ? [dict get $units [list $unit $kind]] : 0}]
  }
  set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  puts [format "%-24s %9d %9d %9d %9d %9d" $unit {*}$row [tcl::mathop::+ {*}$row]]
}
puts [format "%-24s %9d %9d %9d %9d %9d" "all units" {*}$sums [tcl::mathop::+ {*}$sums]]

# Synthesized netlist
# Yosys's statistics of the level, by kind, beside what the same kinds
# became: its buffers are removed at the floorplan, its ties split.
if {[info exists ::env(SYNTH_STAT)]} {
  set file [open $::env(SYNTH_STAT)]
  set text [read $file]
  close $file
  set section 0
  set stat {}
  set stated_total ""
  foreach line [split $text "\n"] {
    if {[regexp {^=== (\S+) ===$} $line -> module]} {
      set section [expr {$module eq $design}]
      continue
    }
    if {!$section} continue
    if {[regexp {^[\s|+-]*(Local (Count|Area), excluding submodules\.)?\s*$|^\s+\d+\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits)$|^\s+Chip area for module|^\s+of which used for sequential} $line]} continue
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> stated_total]} continue
    if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> number cell]} {
      dict incr stat $cell $number
      continue
    }
    error "$::env(SYNTH_STAT): unparsed line '$line'"
  }
  if {$stated_total eq "" || [dict size $stat] == 0} {
    error "$::env(SYNTH_STAT) has no cell list for $design"
  }
  if {[tcl::mathop::+ {*}[dict values $stat]] != $stated_total} {
    error "$::env(SYNTH_STAT): the cells listed do not add up to its $stated_total"
  }
  set by_kind {}
  set db [ord::get_db]
  dict for {cell number} $stat {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "$::env(SYNTH_STAT) names $cell, which no LEF defines"
    }
    if {[$master isBlock]} {
      set kind macro
    } elseif {$cell in $tie_cells} {
      set kind tie
    } elseif {[get_property [lindex [get_lib_cells */$cell] 0] is_buffer]} {
      set kind buffer
    } else {
      set kind [kind_of $master]
    }
    dict incr by_kind $kind $number
  }
  proc stated {kinds} {
    global by_kind
    set sum 0
    foreach kind $kinds {
      if {[dict exists $by_kind $kind]} {
        incr sum [dict get $by_kind $kind]
      }
    }
    return $sum
  }
  set routed_ties 0
  dict for {key number} $counts {
    if {[lindex $key 0] eq "tie cells"} {
      incr routed_ties $number
    }
  }
  puts ""
  puts "Synthesized netlist $::env(SYNTH_STAT): $stated_total cells, [stated macro] of them macros"
  puts [format "%-24s %11s %11s" kind synthesized here]
  puts [format "%-24s %11d %11d" flip-flops [stated {flip-flop "scan flip-flop"}] [expr {[lindex $sums 0] + [lindex $sums 1]}]]
  puts [format "%-24s %11d %11d" "clock gates" [stated {"clock gate"}] [lindex $sums 3]]
  puts [format "%-24s %11d %11d" gates [stated gate] [lindex $sums 2]]
  puts [format "%-24s %11d %11s" buffers [stated buffer] "removed"]
  puts [format "%-24s %11d %11d" "tie cells" [stated tie] $routed_ties]
  puts [format "%-24s %11d %11d" "standard cells" [expr {$stated_total - [stated macro]}] $total]
}

# Scan
puts ""
puts "flip-flops: $scan_flops scan flip-flops, $plain_flops without scan"

# Verdict
if {[llength $unclassified]} {
  puts "CENSUS FAIL: [llength $unclassified] instances in no class, such as:"
  foreach line [lrange $unclassified 0 9] {
    puts "  $line"
  }
  exit 1
}
puts "CENSUS PASS: $total cells, $fill_count fill cells and [expr {[llength [$block getInsts]] - $total - $fill_count}] macros, each in a class"
exit 0
