# Floorplan and scan targets of ravine_site, held against a placed or routed database and the flow's settings

source $::env(SITE_SETTINGS)
source $::env(VIEWS)
read_db $::env(DB)
foreach file $views(SLOW_LIB_FILES) {
  read_liberty $file
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc um {value} {
  return [expr {$value / 1e3}]
}
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Utilization
# The routed database must be within 2 points of the 54% target, because the
# outline snaps to whole rows and the tree and repair may add a few percent
# more or less than the 15% allowed for. Before them, cells may still grow by
# the whole allowance, so the lower bound is then what the outline gives with
# none of it spent, again less 2 points.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set macro_share [expr {$macro_area / $core_area}]
set high [expr {$utilization_target + 0.02}]
if {$routed} {
  set low [expr {$utilization_target - 0.02}]
} else {
  set low [expr {($utilization_target - $macro_share) / (1 + $repair_allowance) + $macro_share - 0.02}]
}
result [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% within %.1f%% to %.1f%% (%s)" [expr {100 * $utilization}] \
    [expr {100 * $low}] [expr {100 * $high}] [expr {$routed ? "routed" : "before the tree and repair"}]]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - $aspect_ratio) < 0.005}] \
  [format "outline %.2f x %.2f um, %.3f:1 (%.1f:1 required)" [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio]

# Macros
# Each sits against the north edge of the core in R0, with every signal pin on
# its south edge, side by side in the order of the settings.
set row_height 0
foreach row [$block getRows] {
  set row_height [[$row getSite] getHeight]
  break
}
result [expr {[llength $macros] == [llength $macro_order]}] "[llength $macros] macros, [llength $macro_order] expected"
set west_to_east {}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $macros] {
  lappend west_to_east [[$inst getMaster] getName]
}
result [expr {$west_to_east eq $macro_order}] "macros from west to east: $west_to_east"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq "R0"}] "$name in [$inst getOrient]"
  set gap [expr {[$core yMax] - [$box yMax]}]
  result [expr {$gap >= 0 && $gap < $row_height}] [format "%s %.2f um below the north edge of the core" $name [um $gap]]
  set off_edge {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$mterm getBBox]
    if {[$pin_box yMin] != 0} {
      lappend off_edge [$mterm getName]
    }
  }
  result [expr {[llength $off_edge] == 0}] "$name has every signal pin on its south edge[expr {[llength $off_edge] ? ": not [lrange $off_edge 0 4]" : ""}]"
}

# Keep-outs
# No cell inside a macro's halo, and every row shorter than the minimum is
# under a placement blockage with no cell in it.
set halo_x [expr {round($macro_halo_x * 1e3)}]
set halo_y [expr {round($macro_halo_y * 1e3)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] "no cell in the macro halos ($macro_halo_x um, $macro_halo_y um)[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
set short 0
set open_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] >= $min_row_width} continue
  incr short
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      set covered 0
    }
  }
  if {!$covered} {
    incr open_rows
  }
}
result [expr {$open_rows == 0}] "$short rows under $min_row_width um, $open_rows of them open to cells"

# Pins
# All signal pins on the south edge in the order of the settings, the
# formatter pins in the formatter's order, and the clock pin on Metal4 in the
# middle of the edge.
set placed {}
set off_south {}
set layers_used {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    lappend off_south $name
  }
  dict set layers_used $name [[$box getTechLayer] getName]
  lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
}
result [expr {[llength $off_south] == 0}] "[llength $placed] signal pins on the south edge[expr {[llength $off_south] ? ": not [lrange $off_south 0 4]" : ""}]"
set order {}
foreach entry [lsort -integer -index 0 $placed] {
  lappend order [lindex $entry 1]
}
set expected [concat {*}$west_pin_groups clk {*}$east_pin_groups]
set mismatch [lsearch -exact -not -all -inline [lmap a $order b $expected {expr {$a eq $b ? "" : "$a/$b"}}] ""]
result [expr {[llength $order] == [llength $expected] && [llength $mismatch] == 0}] \
  "pin order from west to east[expr {[llength $mismatch] ? ": found/expected [lrange $mismatch 0 3]" : ""}]"
set formatter {}
for {set n 0} {$n < 16} {incr n} {
  lappend formatter "fmt_drive\[$n\]" "fmt_enable\[$n\]" "fmt_compare_high\[$n\]" "fmt_compare_low\[$n\]"
}
set first [lsearch -exact $order "fmt_drive\[0\]"]
result [expr {$first >= 0 && [lrange $order $first [expr {$first + 63}]] eq $formatter}] \
  "formatter pins contiguous in the order drive, enable, compare_high, compare_low for n = 0 to 15"
set clock_x [lindex [lsearch -inline -index 1 $placed clk] 0]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
result [expr {[dict get $layers_used clk] eq $clock_pin_layer && abs($clock_x - $middle) <= 480}] \
  [format "clock pin on %s at %.2f um, middle %.2f um" [dict get $layers_used clk] [um $clock_x] [um $middle]]

# Routing layers
# Signals stay on Metal1 to Metal5: the settings, the pins and any routed wire.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
result [expr {$min_routing_layer in $allowed && $max_routing_layer in $allowed}] \
  "routing layers $min_routing_layer to $max_routing_layer in the settings"
set high_pins [dict keys [dict filter $layers_used value {Top*}]]
result [expr {[llength $high_pins] == 0}] "signal pins on Metal1 to Metal5[expr {[llength $high_pins] ? ": not [lrange $high_pins 0 4]" : ""}]"
if {$routed} {
  set high_nets {}
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_nets [$net getName]
        break
      }
    }
  }
  result [expr {[llength $high_nets] == 0}] "signal wires on Metal1 to Metal5[expr {[llength $high_nets] ? ": not [lrange $high_nets 0 4]" : ""}]"
}

# Scan
# Full scan: every flip-flop has a scan twin in the library's test cell.
result [expr {$scan_chains == 8}] "$scan_chains scan chains in the settings, 8 required"
set flops {}
set plain {}
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} continue
  lappend flops $inst
  if {[sta::LibertyCell_test_cell [get_property [get_cells [get_full_name $register]] liberty_cell]] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] "[llength $flops] flip-flops, [llength $plain] without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# Chains, once stitched: from each scan_in port through scan data pins (and
# any buffers) to its scan_out port. Every flip-flop is in one chain, and the
# chains differ by one at most, since the longest sets the shift time.
proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set buffer_masters($name) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $buffer_masters($name)
}
proc scan_loads {nets} {
  global scan_data_pin
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
        lappend found [list flop $inst]
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
set stitched 0
set chain_ends {}
set lengths {}
set chained {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set loads [scan_loads [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]]
  if {![llength $loads]} continue
  incr stitched
  set length 0
  set complete 0
  while {[llength $loads] == 1} {
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set complete [expr {$object eq "scan_out\[$chain\]"}]
      break
    }
    if {[dict exists $chained [$object getName]]} break
    dict set chained [$object getName] $chain
    set last_flop [$object getName]
    incr length
    set loads [scan_loads [output_nets $object]]
  }
  if {$complete} {
    lappend lengths $length
    dict set chain_ends $chain $last_flop
  } else {
    lappend broken $chain
  }
}
if {$stitched == 0} {
  puts "NOTE  scan chains are not stitched yet, so their lengths are not checked"
} else {
  result [expr {$stitched == $scan_chains && [llength $broken] == 0}] \
    "$stitched chains traced from scan_in to scan_out[expr {[llength $broken] ? ", broken: $broken" : ""}]"
  result [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops] flip-flops in chains"
  if {[llength $lengths]} {
    result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths"
  }

  # Each chain holds its share of the flip-flops, to one either way
  set share [expr {double([llength $flops]) / $scan_chains}]
  set chain 0
  foreach length $lengths {
    result [expr {$length >= floor($share) && $length <= ceil($share)}] \
      [format "chain %d: %d flip-flops, %.0f to %.0f expected" $chain $length [expr {floor($share)}] [expr {ceil($share)}]]
    incr chain
  }
}

# Scan enable and clock of every scan flip-flop
# SCE must come from the scan_enable port and CLK from the clk port, through
# buffers, inverters and clock gates only, so chains never mix clocks.
proc reached_pins {port through_gates} {
  global block clock_gate_cells
  set reached {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      set repeater [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
      if {$repeater || ($through_gates && [[$inst getMaster] getName] in $clock_gate_cells)} {
        lappend nets {*}[output_nets $inst]
      }
      if {!$repeater} {
        dict set reached [$inst getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  return $reached
}
if {$stitched} {
  set enabled [reached_pins scan_enable 0]
  set clocked [reached_pins [lindex $scan_clocks 0] 1]
  set no_enable {}
  set no_clock {}
  foreach inst $flops {
    if {![dict exists $enabled [$inst getName]/$scan_enable_pin]} {
      lappend no_enable [$inst getName]
    }
    if {![dict exists $clocked [$inst getName]/CLK]} {
      lappend no_clock [$inst getName]
    }
  }
  result [expr {[llength $no_enable] == 0}] "$scan_enable_pin of every scan flip-flop on scan_enable[expr {[llength $no_enable] ? ": not [llength $no_enable], such as [lrange $no_enable 0 2]" : ""}]"
  result [expr {[llength $no_clock] == 0}] "every scan flip-flop clocked from [lindex $scan_clocks 0][expr {[llength $no_clock] ? ": not [llength $no_clock], such as [lrange $no_clock 0 2]" : ""}]"

  # No chain ends on a flip-flop that samples an asynchronous input
  set first_stages {}
  foreach inst $flops {
    set d_net [[$inst findITerm D] getNet]
    set port ""
    while {$d_net ne "NULL" && $port eq ""} {
      foreach bterm [$d_net getBTerms] {
        set port [$bterm getName]
      }
      set driver ""
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$port ne "" || $driver eq "" || ![is_buffer [$driver getMaster]]} break
      set d_net [[$driver findITerm A] getNet]
    }
    if {$port in $asynchronous_inputs && [dict exists $chained [$inst getName]]} {
      lappend first_stages [$inst getName]
    }
  }
  set ending {}
  foreach name $first_stages {
    set chain [dict get $chained $name]
    if {[dict get $chain_ends $chain] eq $name} {
      lappend ending "$name (chain $chain)"
    }
  }
  result [expr {[llength $ending] == 0}] "no chain ends on one of [llength $first_stages] synchronizer first stages[expr {[llength $ending] ? ": [join $ending {, }]" : ""}]"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
