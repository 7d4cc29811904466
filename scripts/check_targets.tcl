# Floorplan targets of either level that check_floorplan.tcl and the top's check.tcl leave open

source $::env(VIEWS)
read_db $::env(DB)
foreach file $views(SLOW_LIB_FILES) {
  if {[string match $views(PLATFORM_DIR)/* $file]} {
    read_liberty $file
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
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
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Unit positions
# A unit stands where its cells do by median: the median x and the median y
# of its cells' centres must both lie inside the region.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc unit_in {prefixes region text} {
  global block
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    result 0 "$text: no cell of [join $prefixes {, }] found"
    return
  }
  lassign $region x0 y0 x1 y1
  set x [median $xs]
  set y [median $ys]
  result [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}] \
    [format "%s: %d cells, median at (%.1f, %.1f) um, region (%.1f, %.1f) to (%.1f, %.1f) um" \
      $text [llength $xs] [um $x] [um $y] [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Read data of every SRAM
# Each read data pin drives flip-flop D pins only, with no buffer or gate in
# between, and each such D pin lies within 50 um of the macro pin (pin centre
# to pin centre, x plus y). That leaves room for the halo and about ten rows
# of flip-flops against the pin edge.
set register_reach 50000
set registers {}
foreach register [all_registers -cells -edge_triggered] {
  dict set registers [[sta::sta_to_db_inst $register] getName] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set bits 0
  set indirect {}
  set far {}
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 0} continue
    incr bits
    set pin [$iterm getBBox]
    foreach load $loads {
      set flop [$load getInst]
      if {![dict exists $registers [$flop getName]] || [[$load getMTerm] getName] ne "D"} {
        lappend indirect "[[$iterm getMTerm] getName] to [$flop getName]/[[$load getMTerm] getName]"
        continue
      }
      set box [$load getBBox]
      set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $register_reach} {
        lappend far [$flop getName]
      }
    }
  }
  set name [$inst getName]
  result [expr {[llength $indirect] == 0}] \
    "$name: $bits read data pins drive flip-flop D pins only[expr {[llength $indirect] ? ", not [llength $indirect]: [lrange $indirect 0 2]" : ""}]"
  result [expr {[llength $far] == 0}] \
    [format "%s: read data flip-flops within %.0f um of their pins, farthest %.1f um%s" $name [um $register_reach] [um $worst] \
      [expr {[llength $far] ? ", [llength $far] beyond" : ""}]]
}

if {$design eq "ravine_site"} {
  source $::env(SITE_SETTINGS)

  # Settings against the requirements
  # check_floorplan.tcl holds the database to these settings
  result [expr {$utilization_target == 0.54}] "utilization target $utilization_target in the settings, 0.54 required"
  result [expr {$aspect_ratio == 2.0}] "aspect ratio $aspect_ratio in the settings, 2:1 required"
  result [expr {$clock_pin_layer eq "Metal4"}] "clock pin layer $clock_pin_layer in the settings, Metal4 required"
  set low_trunk [lmap layer $clock_trunk_layers {expr {[level $layer] < [level Metal4] ? $layer : [continue]}}]
  result [expr {[llength $clock_trunk_layers] && [llength $low_trunk] == 0}] \
    "clock trunk layers $clock_trunk_layers in the settings, Metal4 or above required"

  # Supply pins
  # The partition's supply pins are its TopMetal1 straps, which the top's
  # TopMetal2 straps join from above.
  foreach net $supply_nets {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    result [expr {[dict keys $layers] eq "TopMetal1"}] "$net supply pins: [expr {[dict size $layers] ? $layers : "none"}], TopMetal1 only required"
  }

  # Prefetch buffer and sequencer
  # Near the middle of the south edge: the middle half of the width, and the
  # lower half of the band between the core's south edge and the macros.
  set macro_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set quarter [expr {[$die dx] / 4}]
  set region [list [expr {[$die xMin] + $quarter}] [$core yMin] [expr {[$die xMax] - $quarter}] \
    [expr {([$core yMin] + $macro_bottom) / 2}]]
  unit_in u_prefetch. $region "prefetch buffer near the middle of the south edge"
  unit_in u_sequencer. $region "sequencer near the middle of the south edge"

} elseif {$design eq "ravine_mlr"} {
  source $::env(TOP_SETTINGS)

  # Settings against the plan
  # The top's check.tcl holds the database to these settings
  result [expr {abs($bank_channel - 320) <= 10}] "bank channel of $bank_channel um in the settings, about 320 um required"
  result [expr {$tap_count == 5}] "$tap_count supply taps a net in the settings, 5 required"
  result [expr {$clock_pin_layer eq "Metal4"}] "clock pin layer $clock_pin_layer in the settings, Metal4 required"

  # Outline
  # The integration notes (Placement on the die) give the chip a block of
  # about 9.33 x 1.00 mm, which is held to 1% here.
  result [expr {abs([um [$die dx]] - 9330) <= 93.3 && abs([um [$die dy]] - 1000) <= 10}] \
    [format "outline %.2f x %.2f um, 9330 x 1000 um to 1%% required" [um [$die dx]] [um [$die dy]]]

  # Sites and bank block
  set sites {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $site_master} {
      regexp {(\d+)\D*$} [$inst getName] -> number
      dict set sites $number [$inst getBBox]
    } elseif {$master eq $bank_master} {
      lappend banks [$inst getBBox]
    }
  }
  if {[lsort [dict keys $sites]] ne {0 1 2 3} || [llength $banks] != 8} {
    result 0 "sites [lsort [dict keys $sites]] and [llength $banks] bank macros, sites 0 to 3 and 8 banks required"
    puts "check_targets: $failures failed"
    exit 1
  }
  set bank_west [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
  set bank_east [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
  set bank_south [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
  set lower_top [tcl::mathfunc::min {*}[lmap box $banks {$box yMax}]]
  set upper_bottom [tcl::mathfunc::max {*}[lmap box $banks {$box yMin}]]

  # From west to east: site 0, site 1, the bank block, site 2, site 3, with
  # a positive channel between neighbours. The south edges are about 220 um
  # above the die's, to 10 um.
  set spans {}
  foreach number {0 1} {
    lappend spans [list [[dict get $sites $number] xMin] [[dict get $sites $number] xMax]]
  }
  lappend spans [list $bank_west $bank_east]
  foreach number {2 3} {
    lappend spans [list [[dict get $sites $number] xMin] [[dict get $sites $number] xMax]]
  }
  set gaps {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend gaps [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
  }
  result [expr {[tcl::mathfunc::min {*}$gaps] > 0}] \
    "site 0, site 1, bank block, site 2, site 3 from west to east, gaps [join [lmap gap $gaps {format %.2f [um $gap]}] {, }] um"
  for {set number 0} {$number < 4} {incr number} {
    set height [um [expr {[[dict get $sites $number] yMin] - [$die yMin]}]]
    result [expr {abs($height - 220) <= 10}] [format "site %d south edge %.2f um above the die's, 220 um planned" $number $height]
  }

  # Units in the bank channel and below the bank block
  set channel [list $bank_west $lower_top $bank_east $upper_bottom]
  unit_in u_line_crossbar. $channel "line crossbar in the bank channel"
  unit_in u_line_arbiter. $channel "bank arbiters in the bank channel"
  for {set site 0} {$site < 4} {incr site} {
    unit_in [list "g_queue\\\[$site\\\]."] $channel "request queue of site $site (F1) in the bank channel"
  }
  set below [list $bank_west [$core yMin] $bank_east $bank_south]
  unit_in u_fill_queue. $below "fill queue below the bank block"
  unit_in u_axi_slave. $below "AXI4-Lite slave below the bank block"
  unit_in u_register_bridge. $below "register bridge below the bank block"
  unit_in u_rejoin_controller. $below "rejoin controller below the bank block"
  unit_in {u_core_reset_sync. u_axi_reset_sync.} $below "reset synchronizers below the bank block"

  # Supply taps
  # Spread along the north edge so that no strap carries more than its
  # share: each fifth of the edge holds one VDD and one VSS tap.
  foreach net $supply_nets {
    set bterm [$block findBTerm $net]
    set fifths {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend fifths [expr {int(5 * (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx])}]
        }
      }
    }
    result [expr {[lsort -integer $fifths] eq {0 1 2 3 4}}] \
      "$net taps in fifths [join [lsort -integer $fifths] { }] of the north edge, one in each required"
  }

} else {
  error "$design is neither ravine_site nor ravine_mlr"
}

puts [expr {$failures ? "check_targets: $failures failed" : "check_targets: all passed"}]
exit [expr {$failures ? 1 : 0}]
