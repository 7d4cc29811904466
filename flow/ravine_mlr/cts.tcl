# ravine_mlr clock trunks and trees, latency alignment with the sites, and repair

source $::env(FLOW_COMMON)/flow.tcl
source $::env(TOP_SETTINGS)
read_views $::env(VIEWS)
source $::env(SITE_CLOCK)
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

open_stage $build/3_place.odb $corners
set ::flow_scan_enable_free 1
read_constraints $::env(SDC)
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
proc dbu {microns} {
  return [expr {round($microns * 1e3)}]
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2e3}]
}

# Buffer at a location, driving a new net named after it. A net and an
# instance of one name are one identifier too many in a Verilog module.
proc clock_buffer {name master x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Site trunk
# The sites' clock pins leave the clk net for a trunk of our own. From a
# root at the clk pin, each half runs west or east at trunk height, with
# repeaters evenly spaced, to a branch point midway between its two sites.
# A last buffer below each site drives its pin. Both halves have the same
# stages and nearly the same wire, so the four pins see the same delay.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root_x [pin_x $clock_port]
set site_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $site_master} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    set iterm [$inst findITerm clk]
    dict set site_pins $number $iterm
  }
}
if {[lsort [dict keys $site_pins]] ne {0 1 2 3}} {
  error "expected the clock pins of sites 0 to 3, found [dict keys $site_pins]"
}
dict for {number iterm} $site_pins {
  $iterm disconnect
}
set root_net [clock_buffer clock_trunk_root $trunk_buffer $root_x $trunk_y $clock_net]
foreach {side pair} {west {0 1} east {2 3}} {
  set pins_x {}
  foreach number $pair {
    lappend pins_x [expr {[[[dict get $site_pins $number] getBBox] xCenter] / 1e3}]
  }
  set branch_x [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2}]
  set stages [expr {int(ceil(abs($branch_x - $root_x) / $trunk_repeater_distance))}]
  set net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($branch_x - $root_x) * $stage / $stages}]
    set net [clock_buffer clock_trunk_${side}_$stage $trunk_buffer $x $trunk_y $net]
  }
  foreach number $pair pin_x $pins_x {
    set site_net [clock_buffer clock_trunk_site$number $trunk_buffer $pin_x $trunk_y $net]
    [dict get $site_pins $number] connect $site_net
  }
  puts "clock: $side trunk of $stages repeater(s) to the branch at x = [format %.1f $branch_x] um"
}

# Logic tap
# Every other sink of clk moves behind one root buffer, whose net gets a tree
# of its own.
set logic_net [clock_buffer clock_logic_root $trunk_buffer $root_x [expr {$trunk_y + $tap_offset}] $clock_net]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst getName] ni {clock_trunk_root clock_logic_root}} {
    $iterm disconnect
    $iterm connect $logic_net
  }
}

# Antenna diode at the trunk's root
# The clk net runs from its pin to the root on the trunk's layers and is
# routed with the trunk, which the router holds while its antenna rounds
# run, so no round can give it a diode. In top-route-5 it broke the rule
# at clock_trunk_root/A (ratio 230.8 against 200 on Metal4). A diode
# beside the root, placed now, is routed with the trunk.
set root_diode [odb::dbInst_create $block [$db findMaster $antenna_cell] clock_trunk_root_diode]
[$root_diode findITerm A] connect $clock_net
$root_diode setLocation [dbu $root_x] [dbu $trunk_y]
$root_diode setPlacementStatus PLACED

# Trees below the taps
# The tree builder only builds below the nets it is given, so that the
# trunk stays as placed. Nets behind clock gates are listed too, or they
# would get no tree.
proc gated_nets {net} {
  global clock_gate_cells
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $clock_gate_cells} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found [$output getName] {*}[gated_nets $output]
      }
    }
  }
  return $found
}
set axi_net [[$block findBTerm s_axi_aclk] getNet]
set tree_nets [list [$logic_net getName] [$axi_net getName]]
lappend tree_nets {*}[gated_nets $logic_net] {*}[gated_nets $axi_net]
puts "clock: trees below [llength $tree_nets] nets"
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size 2 -macro_clustering_max_diameter $bank_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Crossings of a macro row
# The tree builder draws its branches over the core as if it were open. On
# top-route-12, four of its level-5 branch buffers stood in the channel
# between the bank rows and drove leaves and registers in the south band
# behind a bank macro, and the router took each of those nets round the
# macro through the next gap: 2,084 um of wire for a 769 um bounding box on
# the worst, whose leaf then clocked u_fill_queue.input_valid 0.65 ns after
# the port registers' mean, past the 0.5 ns port skew limit.
# A row of macros is a band of y that the bank macros span. A net's load
# lies behind a row when driver and load are on opposite sides of it and no
# passage lies between their x: a passage is a gap of at least
# clock_passage_width between the row's macros (banks and sites), or the
# core's end. The loads behind one row, on one side, get a buffer of their
# own at the mouth of the passage that makes the shortest way round, so
# the long wire is cut in two.
proc macro_rows {} {
  global bank_master
  set rows {}
  foreach inst [instances_of $bank_master] {
    set box [$inst getBBox]
    set span [list [$box yMin] [$box yMax]]
    if {$span ni $rows} {
      lappend rows $span
    }
  }
  return [lsort -integer -index 0 $rows]
}
# Passages through a row: x of each gap's centre, the core's ends included
proc row_passages {south north} {
  global block clock_passage_width
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $south || [$box yMin] >= $north} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set core [$block getCoreArea]
  set passages {}
  set edge [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span west east
    if {$west - $edge >= [dbu $clock_passage_width]} {
      lappend passages [expr {($edge + $west) / 2}]
    }
    set edge [expr {max($edge, $east)}]
  }
  if {[$core xMax] - $edge >= [dbu $clock_passage_width]} {
    lappend passages [expr {($edge + [$core xMax]) / 2}]
  }
  return $passages
}
# Driver of a clock net below the trunk, or nothing for any other net
proc tree_driver {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match clock_trunk* [[$driver getInst] getName]]} {
    return ""
  }
  return $driver
}
set crossing_buffers 0
set crossings [dict create]
set macro_rows [macro_rows]
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach row $macro_rows {
    lassign $row south north
    if {$driver_y > $south && $driver_y < $north} continue
    set passages [row_passages $south $north]
    set behind {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      if {($driver_y < $south) == ($y < $south) || ($y > $south && $y < $north)} continue
      set open 0
      foreach passage $passages {
        if {$passage >= min($x, $driver_x) && $passage <= max($x, $driver_x)} {
          set open 1
        }
      }
      if {!$open} {
        lappend behind $iterm
      }
    }
    if {![llength $behind]} continue
    set sum 0
    foreach iterm $behind {
      lassign [$iterm getAvgXY] found x y
      set sum [expr {$sum + $x}]
    }
    set loads_x [expr {$sum / [llength $behind]}]
    set best ""
    foreach passage $passages {
      set way [expr {abs($driver_x - $passage) + abs($loads_x - $passage)}]
      if {$best eq "" || $way < $best_way} {
        set best $passage
        set best_way $way
      }
    }
    if {$best eq ""} {
      error "clock: [$net getName] crosses a macro row that has no passage"
    }
    set mouth_y [expr {$driver_y < $south ? $north + [dbu $macro_halo_y] : $south - [dbu $macro_halo_y]}]
    set name clock_crossing_buffer_$crossing_buffers
    set output [clock_buffer $name $trunk_buffer [expr {$best / 1e3}] [expr {$mouth_y / 1e3}] $net]
    dict set crossings $name [list $south $north [expr {$driver_y < $south}]]
    foreach iterm $behind {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "clock: %s drives %d load(s) behind the row at y = %.1f um through %s at x = %.1f um" \
      [$net getName] [llength $behind] [expr {$south / 1e3}] $name [expr {$best / 1e3}]]
    incr crossing_buffers
  }
}

# Crossings back
# A branch that a crossing takes behind a row can come back through
# another passage, as on top-route-24: a level-1 branch went from the
# channel to the south band and back, and its 306 registers, gates and
# bank macros in the channel were clocked 0.8 ns after the channel's other
# registers at the fast corner, which took about 350 hold cells. A crossing
# back is fed from the net ahead of the first crossing instead.
proc is_repeater {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}
proc crossing_upstream {net} {
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || ![is_repeater $driver]} {
      return ""
    }
    if {[string match clock_crossing_buffer_* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set crossings_back 0
dict for {name crossing} $crossings {
  lassign $crossing south north from_south
  set inst [$block findInst $name]
  set first [crossing_upstream [[$inst findITerm A] getNet]]
  if {$first eq ""} continue
  lassign [dict get $crossings [$first getName]] first_south first_north first_from_south
  if {$first_south != $south || $first_from_south == $from_south} continue
  set ahead [[$first findITerm A] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $ahead
  puts "clock: $name, back across the row at y = [expr {$south / 1e3}] um, now fed ahead of [$first getName]"
  incr crossings_back
}
detailed_placement
estimate_parasitics -placement
puts "clock: $crossing_buffers buffer(s) at the mouths of macro row passages, $crossings_back of them fed ahead of an earlier crossing"

# Latency alignment
# The sites' registers are clocked their own latency after their pins. The
# earlier of the two groups, the sites' registers or the top's, is brought
# to the other's time by delay cells ahead of its trunk or tree, and the AXI
# registers to the core's, so that the paths between them see no skew.
# Times are slow-corner late arrivals.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc register_clock_pins {clock} {
  global clock_gate_cells
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && [$master getName] ni $clock_gate_cells} {
      lappend pins $pin
    }
  }
  return $pins
}
proc site_clock_pins {} {
  global site_pins
  set pins {}
  dict for {number iterm} $site_pins {
    lappend pins [get_pins [[$iterm getInst] getName]/clk]
  }
  return $pins
}
# One delay cell more ahead of some loads of a net, placed at the first load's pin
proc delay_loads {loads name cell} {
  global block db
  set net [[lindex $loads 0] getNet]
  set pin_box [[lindex $loads 0] getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# The last delay cell taken out again, its loads back on its input net
proc undelay_loads {loads name} {
  global block
  set inst [$block findInst $name]
  set net [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
# Delay cells ahead of LOADS that bring the mean arrival at PINS to TARGET.
# Each of CELLS, largest first, is added while it leaves the arrival no
# later than the target by more than TOLERANCE, measured on the estimate; a
# cell that would overshoot is taken out and the next smaller one is tried.
# With sg13g2_dlygate4sd3_1 alone and half a cell allowed either way,
# top-route-5's registers ended 0.238 ns after the sites'. With no
# tolerance given, a cell is kept while it brings the arrival nearer.
proc align {loads prefix pins target cells {tolerance {}}} {
  global clock_delay_limit
  set gap [expr {$target - [mean_arrival $pins]}]
  set count 0
  foreach cell $cells {
    while {$count < $clock_delay_limit} {
      set name ${prefix}_$count
      delay_loads $loads $name $cell
      estimate_parasitics -placement
      set after [expr {$target - [mean_arrival $pins]}]
      if {$tolerance eq "" ? abs($after) >= abs($gap) : $after < -$tolerance} {
        undelay_loads $loads $name
        estimate_parasitics -placement
        break
      }
      set gap $after
      incr count
    }
  }
  if {$count} {
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival $pins]}]
  }
  puts [format "clock: %d delay cell(s) ahead of %s, %.3f ns from the target" $count $prefix $gap]
}
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
# Far clock pins
# The tree builder drove a few clock pins from buffers across a bank row:
# on top-route-4 the rejoin controller's registers in the south band hung
# on a channel buffer 300 um away and saw a 466 ps slew. A register or clock
# gate farther than clock_pin_reach from its driver gets a buffer beside it.
# The bank macros get theirs below.
set far_pins 0
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_repeater $inst]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= [dbu $clock_pin_reach]} continue
    $iterm disconnect
    $iterm connect [clock_buffer clock_pin_buffer_$far_pins $bank_clock_buffer [expr {$x / 1e3}] [expr {$y / 1e3}] $net]
    incr far_pins
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock: $far_pins far clock pins with a buffer of their own"

set clock_align_tolerance 0.03
set site_pin_arrivals [lmap pin [site_clock_pins] {get_property $pin arrival_max_rise}]
set site_registers [expr {[mean_arrival [site_clock_pins]] + $site_clock_latency}]
puts [format "clock: site pins at %s ns, their registers at %.3f ns" [join [lmap value $site_pin_arrivals {format %.3f $value}] {, }] $site_registers]
set top_registers [mean_arrival [register_clock_pins clk]]
if {$top_registers > $site_registers} {
  align [list [[$block findInst clock_trunk_root] findITerm A]] clock_trunk_delay [site_clock_pins] \
    [expr {$top_registers - $site_clock_latency}] $clock_delay_cells $clock_align_tolerance
} else {
  align [list [[$block findInst clock_logic_root] findITerm A]] clock_logic_delay [register_clock_pins clk] \
    $site_registers $clock_delay_cells $clock_align_tolerance
}
align [input_loads $axi_net] clock_axi_delay [register_clock_pins axi_clk] [mean_arrival [register_clock_pins clk]] \
  $clock_delay_cells $clock_align_tolerance

# Bank macros
# By default the tree builder hung the macros four to a leaf buffer, up to
# 1 mm from a clock pin. Even with a leaf of its own, each pin gets a buffer
# of ours beside it, so that its delay cells sit at the pin.
foreach inst [instances_of $bank_master] {
  set iterm [$inst findITerm $bank_clock_pin]
  set box [$iterm getBBox]
  set net [$iterm getNet]
  regexp {g_bank\\?\[(\d)\\?\]\.u_vector(\d)} [$inst getName] -> bank vector
  $iterm disconnect
  $iterm connect [clock_buffer clock_bank${bank}_vector${vector}_buffer $bank_clock_buffer \
    [expr {[$box xCenter] / 1e3}] [expr {[$box yCenter] / 1e3}] $net]
}
detailed_placement
estimate_parasitics -placement

# The tree builder gives the macros a tree of their own below the logic
# tap, about 2 ns shorter than the registers' tree, which takes that much
# from every address and write path. Each macro's clock pin gets delay
# cells of its own, up to bank_clock_advance ahead of the registers' mean.
set register_time [expr {[mean_arrival [register_clock_pins clk]] - $bank_clock_advance}]
set bank_pins {}
foreach inst [instances_of $bank_master] {
  set pin [get_pins [$inst getName]/$bank_clock_pin]
  lappend bank_pins $pin
  regexp {g_bank\\?\[(\d)\\?\]\.u_vector(\d)} [$inst getName] -> bank vector
  align [list [$inst findITerm $bank_clock_pin]] clock_bank${bank}_vector${vector}_delay [list $pin] $register_time \
    [lrange $clock_delay_cells 0 0]
}
puts [format "clock: top registers at %.3f ns, AXI registers at %.3f ns, bank macros at %.3f ns" \
  [mean_arrival [register_clock_pins clk]] [mean_arrival [register_clock_pins axi_clk]] [mean_arrival $bank_pins]]

# Trunk nets
# Walked from the clk port through buffers, inverters and delay cells, up to
# the logic tap. Every net on the way, including those into the sites' clock
# pins, is trunk. The trees below the tap route like signals: with the
# trunk's rule, and the trunk's layers, a tree net that crosses a bank row
# finds no Metal4 over the macro.
set trunk {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend trunk $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] ne "clock_logic_root" && ([is_repeater $inst] || $master in $clock_delay_cells)} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
set rule [assign_trunk_rule $trunk]
puts "clock: [llength $trunk] trunk nets under rule clock_trunk ($rule)"

# Antenna diodes on the trunk
# The router holds the trunk while its antenna rounds run, so no round can
# give a trunk gate a diode, and the diode beside the root covers only the
# root. In top-route-13 the alignment's first delay cell, which takes the
# clk net to the logic tap up through the fill gap, broke the rule at
# clock_logic_delay_0/A (ratio 1330 against 200 on Metal4). Every gate
# input on a trunk net gets a diode of its own beside it, placed now and
# routed with the trunk. The sites' clock pins are left to the diodes that
# the global route stage puts beside every site input.
set trunk_diodes 0
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
    if {[$inst getName] eq "clock_trunk_root"} continue
    set diode [odb::dbInst_create $block [$db findMaster $antenna_cell] clock_trunk_diode_$trunk_diodes]
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr trunk_diodes
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock: $trunk_diodes antenna diodes beside the trunk's gates"

# Timing repair on the built trees
repair_built_tree $build

# Rebuffer chains
# Setup repair strung dozens of buf_1 cells in series on arbitration nets,
# over 4 ns on one path to a bank macro. Runs of more than three of its
# buffers are taken out again, and hold is repaired once more.
proc rebuffer_chain_members {shortest} {
  set next {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next $inst [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set members {}
  dict for {first following} $next {
    if {[dict exists $has_previous $first]} continue
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $shortest} {
      lappend members {*}[lmap inst $chain {$inst getName}]
    }
  }
  return $members
}
set chained [rebuffer_chain_members 4]
puts "repair: [llength $chained] buffers in rebuffer chains of four or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $build/4_cts.odb
  check_supplies $supply_nets
}

# Reports
estimate_parasitics -placement
check_constrained
set out [open $build/4_cts_trunk.rpt w]
puts $out "site clock pin arrivals (slow, late)"
foreach pin [site_clock_pins] {
  puts $out [format "  %-12s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts $out [format "site registers (pin + %.3f ns)  %.3f ns" $site_clock_latency \
  [expr {[mean_arrival [site_clock_pins]] + $site_clock_latency}]]
puts $out [format "top registers, mean           %.3f ns" [mean_arrival [register_clock_pins clk]]]
puts $out [format "AXI registers, mean           %.3f ns" [mean_arrival [register_clock_pins axi_clk]]]
puts $out "trunk nets                    [llength $trunk]"
close $out
puts [exec cat $build/4_cts_trunk.rpt]
write_tree_reports $build
