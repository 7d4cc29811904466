# Engineering change 1 on release 1.1's routed top: FILL_COUNT and
# RELEASE_COUNT clear on a write, and ID reads 0x524D0002
#
# The gates are written by hand from the patched RTL and proved against its
# synthesis by sign-off's equiv. Every cell of the start database stays
# where it is; the new cells go into free sites beside their loads, and only
# the nets whose pins change are routed again. Limits and timing are then
# repaired in the ECO's rounds (flow/common/eco.tcl).

source $::env(FLOW_COMMON)/flow.tcl
source $::env(FLOW_COMMON)/routing.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

open_stage $::env(START_DB) $corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Incremental global routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Netlist edits
set added {}
set touched {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the start database"
  }
  return $net
}

proc touch {net} {
  global touched
  if {$net ni $touched} {
    lappend touched $net
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# The flip-flop whose Q drives NAME, and the net on its D pin
proc register_on {name} {
  set iterm [driver_of [find_net $name]]
  if {[[$iterm getMTerm] getName] ne "Q"} {
    error "$name is driven by [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not by a flip-flop's Q"
  }
  return [$iterm getInst]
}

# A port's net behind its input buffer and hold delays
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

# A new cell. PINS maps each pin to a net; an output pin gets a new net
# unless one is given. The net's name must differ from the cell's, since
# OpenSTA reads a SPEF node NAME:PIN as a node of net NAME where there is one.
proc add_cell {master name pins} {
  global added
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell $master"
  }
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "$name is already in the database"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  set output {}
  foreach mterm [$lib_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL}} continue
    set pin [$mterm getName]
    if {[dict exists $pins $pin]} {
      set net [dict get $pins $pin]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block ${name}_net]
    } else {
      error "$name: pin $pin of $master is left open"
    }
    [$inst findITerm $pin] connect $net
    touch $net
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $net
    }
  }
  lappend added $inst
  return $output
}

# Moves pin PIN of INST onto NET
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The pin's present net
proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Register access decode
# The bridge's access word, write flag and decode pulse are read where the
# sites' register bus takes them (csr_address, csr_write).
set word0 [find_net {csr_address\[0\]}]
set word1 [find_net {csr_address\[1\]}]
set word2 [find_net {csr_address\[2\]}]
set write [find_net csr_write]
set decode [find_net u_register_bridge.decode]
set region_zero [add_cell sg13g2_nor3_1 eco1_region_zero [dict create \
  A [find_net {u_register_bridge.access_word\[10\]}] B [find_net {u_register_bridge.access_word\[11\]}] \
  C [find_net {u_register_bridge.access_word\[12\]}]]]
set counter_write [add_cell sg13g2_and4_1 eco1_counter_write [dict create \
  A $decode B $region_zero C $write D $word2]]
set fill_word [add_cell sg13g2_nor2b_1 eco1_fill_word [dict create A $word1 B_N $word0]]
set release_word [add_cell sg13g2_nor2b_1 eco1_release_word [dict create A $word0 B_N $word1]]
set fill_clear [add_cell sg13g2_and2_1 eco1_fill_clear [dict create A $counter_write B $fill_word]]
set release_clear [add_cell sg13g2_and2_1 eco1_release_clear [dict create A $counter_write B $release_word]]

# Counters
# A clear takes the count that software could read; the event of the same
# cycle is counted, so the counter then reads 1. The clock gate opens on
# either.
foreach {counter clear} [list fill $fill_clear release $release_clear] {
  set gate [$block findInst u_registers.u_${counter}_count_gate.u_cell]
  if {$gate eq "NULL"} {
    error "no clock gate u_registers.u_${counter}_count_gate.u_cell"
  }
  set event [pin_net $gate GATE]
  set enable [add_cell sg13g2_or2_1 eco1_${counter}_count_enable [dict create A $event B $clear]]
  move_pin $gate GATE $enable
  for {set bit 0} {$bit < 32} {incr bit} {
    set register [register_on "u_registers.${counter}_count\\\[$bit\\\]"]
    set next [pin_net $register D]
    if {$bit == 0} {
      set cleared [add_cell sg13g2_mux2_1 eco1_${counter}_count_next_$bit [dict create A0 $next A1 $event S $clear]]
    } else {
      set cleared [add_cell sg13g2_nor2b_1 eco1_${counter}_count_next_$bit [dict create A $clear B_N $next]]
    }
    move_pin $register D $cleared
  }
}

# ID revision
# The read answer of word 0 loses bit 0 and gains bit 1 (0x524D0001 to
# 0x524D0002). A write answers with read data 0, as before.
set word_zero [add_cell sg13g2_nor3_1 eco1_word_zero [dict create A $word0 B $word1 C $word2]]
set id_access [add_cell sg13g2_and2_1 eco1_id_access [dict create A $decode B $word_zero]]
set id_read [add_cell sg13g2_nor2b_1 eco1_id_read [dict create A $write B_N $id_access]]
set register [register_on {core_read_data\[0\]}]
move_pin $register D [add_cell sg13g2_nor2b_1 eco1_id_bit_0 [dict create A $id_access B_N [pin_net $register D]]]
set register [register_on {core_read_data\[1\]}]
move_pin $register D [add_cell sg13g2_or2_1 eco1_id_bit_1 [dict create A [pin_net $register D] B $id_read]]

# Write map
# Words 5 and 6 of the top region (0x014, 0x018) are no longer refused.
set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {port_net "s_axi_awaddr\[$bit\]"}]
set high_zero [add_cell sg13g2_nor4_1 eco1_address_high_zero [dict create \
  A [lindex $address 15] B [lindex $address 14] C [lindex $address 13] D [lindex $address 12]]]
set middle_zero [add_cell sg13g2_nor4_1 eco1_address_middle_zero [dict create \
  A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8]]]
set low_zero [add_cell sg13g2_nor4_1 eco1_address_low_zero [dict create \
  A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 1]]]
set word_pair [add_cell sg13g2_xor2_1 eco1_address_counter_pair [dict create A [lindex $address 3] B [lindex $address 2]]]
set pair_aligned [add_cell sg13g2_nor2b_1 eco1_address_counter_aligned [dict create A [lindex $address 0] B_N $word_pair]]
set not_counter [add_cell sg13g2_nand4_1 eco1_address_not_counter [dict create \
  A $high_zero B $middle_zero C $low_zero D $pair_aligned]]
set map_keep [add_cell sg13g2_nand2b_1 eco1_address_refusal_kept [dict create A_N $not_counter B [lindex $address 4]]]
set register [register_on u_axi_slave.write_address_bad]
move_pin $register D [add_cell sg13g2_and2_1 eco1_write_address_bad [dict create A [pin_net $register D] B $map_keep]]
puts "change: [llength $added] cells added, [llength $touched] nets with new pins"

# Placement
# Each new cell starts at the mean of the pins it joins: the drivers of its
# inputs and the loads of its output. Three passes let cells that join only
# new cells follow the others. The legalizer then moves the new cells alone.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set placed [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other isOutputSignal] == $output} continue
        if {[dict exists $start_cells [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lappend points [pin_point $other]
        }
      }
    }
    if {![llength $points]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $added]} {
  error "[expr {[llength $added] - [dict size $placed]}] new cells found no placed pin to start from"
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the changed nets
foreach net $touched {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "the change touches net [$net getName], which is a trunk or supply net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/5_2_change_congestion.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect
set markers [route_with_antennas $build/5_2_route_drc.rpt $build/5_2_route_antennas.rpt]

write_db $build/final.odb
write_def $build/final.def
check_supplies $supply_nets

# Report
# The ECO's rounds read the marker count from here, like the route stage's.
estimate_parasitics -placement
write_stage_report $build/5_2_route.rpt "$design engineering change 1, routed on [file tail $::env(START_DB)]" \
  $slow_corner $fast_corner 0
set out [open $build/5_2_route.rpt a]
puts $out [format "%-28s %d" "router DRC markers" $markers]
puts $out [format "%-28s %d" "cells added" [llength $added]]
puts $out [format "%-28s %d" "nets routed again" [llength $touched]]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [format "%-28s %s (%s) at (%.2f, %.2f) um" "cell added" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1e3}] [expr {$y / 1e3}]]
}
foreach net $touched {
  puts $out [format "%-28s %s" "net routed again" [$net getName]]
}
close $out
puts [exec cat $build/5_2_route.rpt]
