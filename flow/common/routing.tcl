# Detailed routing with antenna repair, shared by the route and ECO stages

# The fill makes way for any further diodes and comes back after them
proc route_with_antennas {drc_report antenna_report} {
  global detailed_bottom_layer detailed_top_layer antenna_iterations antenna_cell fill_cells detailed_route_iterations
  file delete $drc_report {*}[glob -nocomplain $drc_report-*.rpt]
  set_routing_layers -signal $detailed_bottom_layer-$detailed_top_layer
  # A marker report after every iteration, named after drc_report, shows
  # where the markers of a long run gather while it goes on
  set options [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]
  if {[info exists detailed_route_iterations]} {
    lappend options -droute_end_iter $detailed_route_iterations
  }
  set hold [hold_trunk [trunk_nets]]
  detailed_route {*}$options
  for {set round 1} {[check_antennas] && $round <= $antenna_iterations} {incr round} {
    remove_fillers
    repair_antennas_sparing $antenna_cell
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$options
  }
  release_trunk $hold
  check_antennas -report_file $antenna_report
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
  return [count_markers $drc_report]
}

# Markers left by the router's last pass
proc count_markers {drc_report} {
  if {![file exists $drc_report]} {
    error "the detailed router wrote no $drc_report"
  }
  set file [open $drc_report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {!$markers && [string trim $text] ne ""} {
    error "$drc_report holds no marker that could be read"
  }
  return $markers
}

# Clock trunk
# The trunk nets are those under a non-default rule. Routed with every
# other net, the detailed router took Metal2 and Metal3 wherever its guides
# allowed, which is the whole gcell at each pin and any short hop between
# nearby buffers, and it made detours off the guides. The trunk is
# therefore routed first and alone, on its own layers with only via stacks
# below them, and held as fixed shapes while the other nets route.
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# A routed wire as a list of steps, and back. The detailed router writes
# only paths, points, tech vias and patches, so anything else stops here.
# The decoder's patch extent has no Tcl binding, so the patches' offsets
# are read from the wire's own entries, where they follow in order.
proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk net [$net getName] has no routed wire"
  }
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set rule {}
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
      lappend steps [list path $layer $rule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lappend steps [list point $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      lappend steps [list point $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list via [[$decoder getTechVia] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches offsets]
      lappend steps [list rect {*}$offsets [[$decoder getLayer] getName] $x $y]
    } else {
      error "trunk net [$net getName]: wire opcode $opcode is not handled"
    }
  }
  if {[llength $patches]} {
    error "trunk net [$net getName]: [llength $patches] patches were not matched"
  }
  return $steps
}

proc set_wire_steps {net steps} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values name rule
        set layer [$tech findLayer $name]
        if {$rule eq ""} {
          $encoder newPath $layer ROUTED
        } else {
          $encoder newPath $layer ROUTED [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}$values
      }
      via {
        $encoder addTechVia [$tech findVia [lindex $values 0]]
      }
      rect {
        $encoder addRect {*}[lrange $values 0 3]
      }
    }
  }
  $encoder end
}

# Trunk routing in a session of its own
# Every other signal net is removed from a copy of the database, and both
# routers get only the trunk layers. Below them the detailed router can
# place via stacks but no wire, so each pin is reached straight from
# above. The trunk gets guides of its own on those layers, since the global
# route gives the clock range only to nets that clock no register: at the
# top, the nets into the sites' clock pins had their guides on Metal2.
# Hiding the other nets in the stage's own session instead, as special
# nets without guides, crashed the router as it wrote its result back.
proc route_trunk_alone {db wires drc_report} {
  global clock_trunk_layers
  read_db $db
  set block [ord::get_db_block]
  set trunk [trunk_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set layers [join $clock_trunk_layers -]
  set_routing_layers -signal $layers -clock $layers
  global_route
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set markers [count_markers $drc_report]
  if {$markers} {
    error "the trunk routed with $markers markers, see $drc_report"
  }
  set out [open $wires w]
  foreach net $trunk {
    puts $out [list [$net getName] [wire_steps $net]]
  }
  close $out
  puts "trunk: [llength $trunk] nets routed on [join $clock_trunk_layers { and }] alone"
}

proc route_trunk_first {build} {
  set script $build/5_2_trunk.tcl
  set out [open $script w]
  puts $out "source $::env(FLOW_COMMON)/flow.tcl"
  puts $out "source $::env(FLOW_COMMON)/routing.tcl"
  puts $out "source $::env(LEVEL_SETTINGS)"
  puts $out "set_thread_count $::env(THREADS)"
  puts $out [list route_trunk_alone $build/5_2_trunk_in.odb $build/5_2_trunk.wires $build/5_2_trunk_drc.rpt]
  close $out
  write_db $build/5_2_trunk_in.odb
  exec openroad -no_init -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set file [open $build/5_2_trunk.wires]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
      error "$name, routed as trunk, is no trunk net here"
    }
    set_wire_steps $net $steps
    incr count
  }
  close $file
  if {$count != [llength [trunk_nets]]} {
    error "$count of [llength [trunk_nets]] trunk nets came back routed"
  }
  file delete $build/5_2_trunk_in.odb
}

# Held trunk
# While the other nets route, each trunk net is a special net whose shapes
# are special wires, which the router keeps and routes around. Its guides
# and its instance pins are set aside meanwhile: the router takes a special
# net's guides for a net to route (DRT-0218), and it crashed writing the
# pin access of a special net's instance pins (in dbITerm::setAccessPoint)
# after a full pass. Obstructions one default spacing wider than each
# shape on the trunk layers keep the other nets at the rule's double
# spacing. The wire itself comes back from its steps afterwards.
proc hold_trunk {nets} {
  global clock_trunk_layers
  set block [ord::get_db_block]
  set held {}
  set obstructions {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net $nets {
    set steps [wire_steps $net]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set iterms [$net getITerms]
    lappend held [list $net $steps $guides $iterms]
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          set point [$shape cget -point]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            lappend boxes [list $layer [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          }
        } else {
          set box [$item getBox]
          set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          special_box $swire [$item getTechLayer] $bounds
          lappend boxes [list [$item getTechLayer] {*}$bounds]
        }
      }
    }
    foreach step $steps {
      if {[lindex $step 0] ne "rect"} continue
      lassign $step kind x0 y0 x1 y1 name x y
      set bounds [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      set layer [[ord::get_db_tech] findLayer $name]
      special_box $swire $layer $bounds
      lappend boxes [list $layer {*}$bounds]
    }
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    foreach iterm $iterms {
      $iterm disconnect
    }
    $net setSpecial
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] ni $clock_trunk_layers} continue
      set margin [$layer getSpacing]
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  return [list $held $obstructions]
}

# The router reads a special wire's box as a centre line and a width, so
# the box is given its direction and, where needed, an even width
proc special_box {swire layer bounds} {
  lassign $bounds x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set y1 [expr {$y1 + ($y1 - $y0) % 2}]
    set direction $odb::dbSBox_HORIZONTAL
  } else {
    set x1 [expr {$x1 + ($x1 - $x0) % 2}]
    set direction $odb::dbSBox_VERTICAL
  }
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
}

proc release_trunk {hold} {
  lassign $hold held obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $held {
    lassign $entry net steps guides iterms
    $net destroySWires
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    set_wire_steps $net $steps
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested jumper term
      set restored [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
  }
}
