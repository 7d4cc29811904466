# Clock trunk layers, widths and spacings, held against a routed database

source $::env(VIEWS)
read_db $::env(DB)
foreach file $views(SLOW_LIB_FILES) {
  if {[string match $views(PLATFORM_DIR)/* $file]} {
    read_liberty $file
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
# At the top the trunk ends at the logic tap, whose tree routes like signals
set tree_roots [expr {[info exists ::env(TREE_ROOTS)] ? $::env(TREE_ROOTS) : {}}]
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set site_master ravine_site
set lowest_layer Metal4
set lowest_level [[$tech findLayer $lowest_layer] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
    set level([$layer getName]) [$layer getRoutingLevel]
    set default_width([$layer getName]) [$layer getWidth]
    set default_spacing([$layer getName]) [$layer getSpacing]
  }
}

# Pin access
# A shape that lies wholly within 2 um of the bounding box of one of the
# net's own pins belongs to the pin's access stack and is held to no rule,
# since the router reaches a pin with default vias and a default-width stub.
# Every other shape is trunk wire: Metal1 to Metal3 and the vias from them
# are not allowed there, and wires on Metal4 and above need twice the
# default width and spacing. The 2 um covers a via stack offset by a few
# tracks, and the stub from a wide trunk that runs along a site's edge up to
# the site's clk pin.
set access_reach 2000

# Tree from the clock port
# Followed through buffers, inverters and clock gates. A net that drives a
# register, macro or clock gate clock pin is a leaf net. At the top a net that
# leads to a site's clk pin is trunk although the site is a macro there.
proc is_repeater {master} {
  global repeater
  set name [$master getName]
  if {![info exists repeater($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeater($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $repeater($name)
}
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net on port $clock_port"
}
set pending [list [$port getNet]]
set order {}
array set children {}
array set sinks {}
array set feeds_site {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set name [$net getName]
  if {[info exists sinks($name)]} continue
  lappend order $net
  set sinks($name) 0
  set feeds_site($name) 0
  set children($name) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $tree_roots} continue
    set master [$inst getMaster]
    set follow [is_repeater $master]
    if {!$follow} {
      incr sinks($name)
      if {[$master getName] eq $site_master && [[$iterm getMTerm] getName] eq "clk"} {
        set feeds_site($name) 1
      }
      set follow [expr {[$master getName] in $clock_gate_cells}]
    }
    if {!$follow} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children($name) [[$output getNet] getName]
        lappend pending [$output getNet]
      }
    }
  }
}

# A net leads to a site if it or any net below it drives a site's clk pin
foreach net [lreverse $order] {
  set name [$net getName]
  foreach child $children($name) {
    if {$feeds_site($child)} {
      set feeds_site($name) 1
    }
  }
}
set trunk {}
set leaves 0
foreach net $order {
  set name [$net getName]
  if {$sinks($name) == 0 || $feeds_site($name)} {
    lappend trunk $net
  } else {
    incr leaves
  }
}
puts "clock tree from $clock_port: [llength $order] nets, [llength $trunk] trunk, $leaves leaf"
if {[llength $trunk] == 0} {
  puts "FAIL  no trunk net found below $clock_port"
  puts "check_trunks: failed"
  exit 1
}

# Trunk shapes
# Segments and vias come from the routed wire. Patches (RECT) are placed by
# their anchor point only, because the decoder's patch extent has no Tcl
# binding, so they are held to the layer rule but not to width or spacing.
proc box_gap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Each via must meet the layer that its path has reached. The path iterator
# crashes on a wire where one does not, so such a wire is reported as
# unreadable instead.
proc via_fault {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set x 0
  set y 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[catch {$via getName} via_name]} {
        return [format "a via at (%.3f %.3f) does not decode" [expr {$x / 1e3}] [expr {$y / 1e3}]]
      }
      if {$layer ne [$via getBottomLayer] && $layer ne [$via getTopLayer]} {
        return [format "via %s at (%.3f %.3f) does not meet %s" $via_name [expr {$x / 1e3}] [expr {$y / 1e3}] \
          [expr {$layer eq "" ? "any layer" : [$layer getName]}]]
      }
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  return ""
}

set violations {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set paths [odb::dbWirePathItr]
set trunk_shapes {}
foreach net $trunk {
  set name [$net getName]
  foreach layer $routing_layers {
    set length($name,$layer) 0
  }
  set count($name) 0
  set wire [$net getWire]
  set swires [$net getSWires]
  if {$wire eq "NULL" && [llength $swires] == 0} {
    lappend violations [list $name unrouted "no routed wire"]
    incr count($name)
    continue
  }

  # Pins of the net
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Shapes of the routed wire: kind, layer, bounds, metal boxes and run length
  set shapes {}
  if {$wire ne "NULL"} {
    set fault [via_fault $wire]
    if {$fault ne ""} {
      lappend violations [list $name unreadable $fault]
      incr count($name)
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set point [$path_shape cget -point]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via [[$via getBottomLayer] getName] $bounds [via_boxes $via [$point getX] [$point getY]] 0]
        } else {
          set layer [[$shape getTechLayer] getName]
          set run [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
          lappend shapes [list segment $layer $bounds [list [list $layer {*}$bounds]] $run]
        }
        set x [$point getX]
        set y [$point getY]
      }
    }

    # Patches, by anchor point
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lappend shapes [list patch [[$decoder getLayer] getName] [list $x $y $x $y] {} 0]
      }
    }
  }

  # Special wires, where a trunk is routed as such
  foreach swire $swires {
    foreach box [$swire getWires] {
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes [list via [[$via getBottomLayer] getName] $bounds [via_boxes $via $x $y] 0]
      } else {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list segment $layer $bounds [list [list $layer {*}$bounds]] [expr {max([$box getDX], [$box getDY])}]]
      }
    }
  }

  set reached {}
  foreach shape $shapes {
    lassign $shape kind layer bounds items run
    set length($name,$layer) [expr {$length($name,$layer) + $run}]

    # Nearest own pin, and whether the shape is in a pin's access stack
    set near 1e12
    set inside 0
    foreach pin $pins {
      lassign $pin pin_name px0 py0 px1 py1
      set gap [box_gap $px0 $py0 $px1 $py1 {*}$bounds]
      set near [expr {min($near, $gap)}]
      if {$gap == 0} {
        dict set reached $pin_name 1
      }
      if {[lindex $bounds 0] >= $px0 - $access_reach && [lindex $bounds 1] >= $py0 - $access_reach
          && [lindex $bounds 2] <= $px1 + $access_reach && [lindex $bounds 3] <= $py1 + $access_reach} {
        set inside 1
      }
    }
    if {$inside} continue

    # Layer, then width of segments on the trunk layers
    if {$level($layer) < $lowest_level} {
      lappend violations [list $name layer [format "%s at (%.3f %.3f %.3f %.3f), %.3f um from the nearest pin" \
        [expr {$kind eq "via" ? "via from $layer" : "$layer $kind"}] {*}[lmap v $bounds {expr {$v / 1e3}}] [expr {$near / 1e3}]]]
      incr count($name)
      continue
    }
    if {$kind eq "segment"} {
      set width [expr {min([lindex $bounds 2] - [lindex $bounds 0], [lindex $bounds 3] - [lindex $bounds 1])}]
      if {$width < 2 * $default_width($layer)} {
        lappend violations [list $name width [format "%s segment at (%.3f %.3f %.3f %.3f) is %.3f um wide, %.3f um required" \
          $layer {*}[lmap v $bounds {expr {$v / 1e3}}] [expr {$width / 1e3}] [expr {2 * $default_width($layer) / 1e3}]]]
        incr count($name)
      }
    }
    foreach item $items {
      if {$level([lindex $item 0]) >= $lowest_level} {
        lappend trunk_shapes [list $name [expr {$kind eq "via" ? "via pad" : $kind}] {*}$item]
      }
    }
  }

  # Every pin touched by the wire
  foreach pin $pins {
    if {![dict exists $reached [lindex $pin 0]]} {
      lappend violations [list $name open "pin [lindex $pin 0] not reached by the wire"]
      incr count($name)
    }
  }
}

# Spacing
# Every trunk segment and via pad on the trunk layers against every other
# shape on its layer within twice the default spacing: wires and vias of
# other nets, supply wires, block pins, and macro pins and obstructions.
# Trunk shapes are binned on a 20 um grid so that each other shape is held
# only against the trunk shapes near it.
set bin 20000
array set bins {}
set index 0
foreach shape $trunk_shapes {
  lassign $shape name kind layer x0 y0 x1 y1
  set reach [expr {2 * $default_spacing($layer)}]
  for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
    for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
      lappend bins($layer,$i,$j) $index
    }
  }
  set closest($index) {}
  incr index
}
proc neighbour {owner layer x0 y0 x1 y1} {
  global bins bin trunk_shapes closest default_spacing
  set seen {}
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![info exists bins($layer,$i,$j)]} continue
      foreach index $bins($layer,$i,$j) {
        if {[dict exists $seen $index]} continue
        dict set seen $index 1
        set shape [lindex $trunk_shapes $index]
        if {[lindex $shape 0] eq $owner} continue
        set gap [box_gap {*}[lrange $shape 3 6] $x0 $y0 $x1 $y1]
        if {$gap < 2 * $default_spacing($layer)
            && ($closest($index) eq {} || $gap < [lindex $closest($index) 0])} {
          set closest($index) [list $gap $owner [list $x0 $y0 $x1 $y1]]
        }
      }
    }
  }
}
set trunk_layers {}
foreach shape $trunk_shapes {
  dict set trunk_layers [lindex $shape 2] 1
}

# Routed wires of every net, trunk nets included
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set fault [via_fault $wire]
  if {$fault ne ""} {
    if {![info exists count($name)]} {
      lappend violations [list $name unreadable $fault]
    }
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        foreach item [via_boxes $via [$point getX] [$point getY]] {
          if {[dict exists $trunk_layers [lindex $item 0]]} {
            neighbour $name {*}$item
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $trunk_layers $layer]} continue
        set box [$shape getBox]
        neighbour $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Special wires, the supply grid among them
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach item [via_boxes $via $x $y] {
          if {[dict exists $trunk_layers [lindex $item 0]]} {
            neighbour $name {*}$item
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $trunk_layers $layer]} {
          neighbour $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set owner [expr {$net eq "NULL" ? [$bterm getName] : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict exists $trunk_layers $layer]} {
        neighbour $owner $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Macro pins and obstructions
# Standard cells have no shapes on the trunk layers. The orientation is
# applied here, since dbTransform has no usable Tcl binding, and checked
# against the instance's own bounding box.
proc place_box {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    MX { set corners [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MY { set corners [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    R180 { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set outline [place_box $inst 0 0 [$master getWidth] [$master getHeight]]
  set box [$inst getBBox]
  if {$outline ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    error "[$inst getName]: placed outline $outline does not match its bounding box"
  }
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "[$inst getName]/[$mterm getName]" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $trunk_layers [$layer getName]]} continue
        neighbour $owner [$layer getName] {*}[place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $trunk_layers [$layer getName]]} continue
    neighbour "[$inst getName] obstruction" [$layer getName] {*}[place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set index 0
foreach shape $trunk_shapes {
  if {$closest($index) ne {}} {
    lassign $shape name kind layer x0 y0 x1 y1
    lassign $closest($index) gap owner other
    lappend violations [list $name spacing [format "%s %s at (%.3f %.3f %.3f %.3f) is %.3f um from %s at (%.3f %.3f %.3f %.3f), %.3f um required" \
      $layer $kind {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {$v / 1e3}}] [expr {$gap / 1e3}] $owner \
      {*}[lmap v $other {expr {$v / 1e3}}] [expr {2 * $default_spacing($layer) / 1e3}]]]
    incr count($name)
  }
  incr index
}

# Table
set header [format "%-32s %6s" net loads]
foreach layer $routing_layers {
  append header [format " %9s" $layer]
}
append header [format " %10s" violations]
puts "\nLength of each trunk net by layer, in um"
puts $header
foreach layer $routing_layers {
  set total($layer) 0
}
set total_count 0
foreach net $trunk {
  set name [$net getName]
  set line [format "%-32s %6d" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]]
  foreach layer $routing_layers {
    append line [format " %9.1f" [expr {$length($name,$layer) / 1e3}]]
    set total($layer) [expr {$total($layer) + $length($name,$layer)}]
  }
  append line [format " %10d" $count($name)]
  incr total_count $count($name)
  puts $line
}
set line [format "%-32s %6s" "total, [llength $trunk] nets" ""]
foreach layer $routing_layers {
  append line [format " %9.1f" [expr {$total($layer) / 1e3}]]
}
puts [append line [format " %10d" $total_count]]

# Violations
set kinds {}
foreach violation $violations {
  dict incr kinds [lindex $violation 1]
}
if {[llength $violations]} {
  puts "\nViolations: [join [lmap {kind number} $kinds {list $kind $number}] {, }]"
  dict for {kind number} $kinds {
    set shown 0
    foreach violation $violations {
      lassign $violation name found text
      if {$found ne $kind} continue
      if {[incr shown] > 20} {
        puts "      and [expr {$number - 20}] more $kind violations"
        break
      }
      puts "FAIL  $name $kind: $text"
    }
  }
  puts "check_trunks: [llength $violations] violations on [llength $trunk] trunk nets"
  exit 1
}
puts "check_trunks: [llength $trunk] trunk nets on $lowest_layer and above at twice the default width and spacing"
exit 0
