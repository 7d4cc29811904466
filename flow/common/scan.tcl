# Scan chains of either level, stitched by location after global placement

set block [ord::get_db_block]
set core [$block getCoreArea]

# Scan flip-flops by clock
# Chains never mix clk and axi_clk. Every scan flip-flop must be a
# rising-edge register of exactly one of them.
set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm $scan_data_pin] ne "NULL"} {
    lappend flops $inst
  }
}
set domain_of {}
foreach clock $scan_clocks {
  foreach register [all_registers -cells -rise_clock $clock] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $domain_of $inst]} {
      error "[$inst getName] is clocked by both [dict get $domain_of $inst] and $clock"
    }
    dict set domain_of $inst $clock
  }
}
set members {}
foreach inst $flops {
  if {![dict exists $domain_of $inst]} {
    error "scan flip-flop [$inst getName] is not a rising-edge register of $scan_clocks"
  }
  dict lappend members [dict get $domain_of $inst] $inst
}

# Synchronizer first stages
# A flip-flop whose D comes from an asynchronous input, through port
# buffers at most, holds a value that is not yet synchronized. No chain may
# end on one.
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set first_stages {}
foreach inst $flops {
  if {[driving_port [[$inst findITerm D] getNet]] in $asynchronous_inputs} {
    dict set first_stages $inst 1
  }
}

# Chains a clock
# Each clock gets chains in proportion to its flip-flops, at least one.
# The core's chains come first, so that the AXI chains take the highest
# scan_in bits.
set total [llength $flops]
set assigned 0
set chain_counts {}
foreach clock [lrange $scan_clocks 1 end] {
  set count [expr {max(1, round(double($scan_chains) * [llength [dict get $members $clock]] / $total))}]
  dict set chain_counts $clock $count
  incr assigned $count
}
dict set chain_counts [lindex $scan_clocks 0] [expr {$scan_chains - $assigned}]
foreach clock $scan_clocks {
  puts "scan: [llength [dict get $members $clock]] flip-flops on $clock in [dict get $chain_counts $clock] chain(s)"
}
puts "scan: [dict size $first_stages] synchronizer first stage(s)"

# Order by location
# A clock's flops are cut into columns of equal count, west to east. Each
# chain climbs the west half of its column and comes back down the east
# half, so both its ends are near the south edge and the scan pins.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chains {}
set chain_clocks {}
foreach clock $scan_clocks {
  set located [lsort -integer -index 1 [lmap inst [dict get $members $clock] {list $inst {*}[centre $inst]}]]
  set count [llength $located]
  set columns [dict get $chain_counts $clock]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set entries [lrange $located $first $last]
    set half [expr {[llength $entries] / 2}]
    set up [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]
    if {[dict exists $first_stages [lindex $order end]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
    lappend chain_clocks $clock
  }
}

# Scan enable
# The enable is taken after its port buffer, which already drives the
# clock gates' SCE. Placement repair then builds its fanout tree.
set enable_net [[$block findBTerm scan_enable] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_buffer $inst]} {
    set enable_net [[$inst findITerm X] getNet]
  }
}
foreach inst $flops {
  [$inst findITerm $scan_enable_pin] connect $enable_net
}

# Stitching
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set port_y [expr {[$core yMin] / 1e3 + 2.0}]
proc port_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2e3}]
}
proc port_buffer {name in_net out_net x} {
  global block buffer_master port_y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation [expr {round($x * 1e3)}] [expr {round($port_y * 1e3)}]
  $buffer setPlacementStatus PLACED
}
proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # Chain head, behind a port buffer
  set head_net [odb::dbNet_create $block scan_head_$chain]
  port_buffer scan_in_buffer_$chain [$in_port getNet] $head_net [port_x $in_port]
  [[lindex $order 0] findITerm $scan_data_pin] connect $head_net

  # Flop to flop
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    [$to findITerm $scan_data_pin] connect [output_net $from]
  }

  # Chain tail: the tie cell that held scan_out low gives way to a port buffer
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne [lindex $views(TIELO_CELL_AND_PORT) 0]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  port_buffer scan_out_buffer_$chain [output_net [lindex $order end]] $out_net [port_x $out_port]
  lappend summary "$chain [lindex $chain_clocks $chain] [llength $order]"
}
global_connect
estimate_parasitics -placement
foreach line $summary {
  lassign $line chain clock length
  puts "scan: chain $chain on $clock, $length flip-flops"
}
