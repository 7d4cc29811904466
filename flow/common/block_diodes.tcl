# Antenna diodes at the blocks' pins, and antenna repair with one new diode a gate
#
# A net that crosses the edge of a block, a site or a memory macro, has
# antenna area that the antenna repair does not see in full: the sites'
# abstracts carry no antenna areas, and a memory macro's own wire behind an
# input pin takes up to 41% of the limit. Every input of a block gets a
# diode beside its pin, just outside the block's halo, and every gate that a
# site drives gets one beside it, so that each is protected from the lowest
# metal that reaches it, whatever route it gets. Nets driven by a tie cell
# are left out: share_ties keeps each of its pins within tie_radius of the
# tie, and the tie's own output diffusion protects them. So are the gates
# that a memory macro drives: each macro output pin carries its driver's
# diffusion on its own layer (ANTENNADIFFAREA 0.988 um2 on Metal2 for every
# read data pin of the three macros), which protects the net from the metal
# that joins the pin.
#
# add_block_diodes gives a diode to each such pin whose net has none within
# block_diode_reach um of it, so that the ECO can call it again after its
# repairs, which can put a buffer between a pin and its diode. A diode that
# no longer serves a pin of its net (one that such a buffer left ahead of
# it) is used first: one on the pin's own net, then the nearest within
# reach, then any other. Only pins left over get a new diode, and diodes
# left over are removed. A diode goes on the free sites nearest its spot
# within reach, so that the legalizer need not move it: in top-route-24's
# ECO the legalizer put new diodes 54 to 72 um from a bank's A_DIN[3],
# where the next round did not count them and added more, eight in all.
# Returns the new diodes, the moved ones, the nets that the moved and
# removed ones left, the names of the removed ones, and the cells that made
# way for a diode.

set block_diode_reach 40

proc block_diode_tie_driven {net} {
  global views
  set ties [list [lindex $views(TIEHI_CELL_AND_PORT) 0] [lindex $views(TIELO_CELL_AND_PORT) 0]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $ties} {
      return 1
    }
  }
  return 0
}

# The clearance around a block, in database units: the sites' keep-out at
# the top, the macros' halo elsewhere
proc block_diode_clearance {inst} {
  global site_master site_keep_out_rows macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  if {[info exists site_master] && [[$inst getMaster] getName] eq $site_master} {
    set rows [expr {$site_keep_out_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    return [list $rows $rows]
  }
  set units [$block getDbUnitsPerMicron]
  return [list [expr {round($macro_halo_x * $units)}] [expr {round($macro_halo_y * $units)}]]
}

# Where the diode for an input pin of a block goes: outside the edge nearest
# the pin, past the block's clearance
proc block_diode_spot {inst iterm master} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  lassign [block_diode_clearance $inst] clear_x clear_y
  set edges [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $clear_y - [$master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $clear_y}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $clear_x - [$master getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $clear_x}] $y]]
  set best {}
  set nearest {}
  foreach {distance spot} $edges {
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set best $spot
    }
  }
  return $best
}

# Whether the net has a diode within reach (database units) of the pin
proc block_diode_near {net pin_box master reach} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $master} continue
    set box [$iterm getBBox]
    set dx [expr {max(0, max([$pin_box xMin] - [$box xMax], [$box xMin] - [$pin_box xMax]))}]
    set dy [expr {max(0, max([$pin_box yMin] - [$box yMax], [$box yMin] - [$pin_box yMax]))}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# The pins that need a diode: each as {net pin_box spot}, where spot is the
# place for a new diode
proc block_diode_pins {master} {
  global site_master
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set site [expr {[info exists site_master] && [[$inst getMaster] getName] eq $site_master}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [block_diode_tie_driven $net]} continue
      if {[$iterm isInputSignal]} {
        lappend pins [list $net [$iterm getBBox] [block_diode_spot $inst $iterm $master]]
        continue
      }
      if {!$site} continue
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [[$gate getMaster] isBlock] || [$gate getMaster] eq $master} continue
        lappend pins [list $net [$sink getBBox] [$gate getLocation]]
      }
    }
  }
  return $pins
}

proc block_diode_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

# Free sites
# Rows stop short of every block's halo or keep-out, so a free stretch of a
# row is a legal place. Each row start maps to its segments and to the
# boxes of the cells on it, fill aside.
proc block_diode_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$row getOrient]]
  }
  set first [lindex [$block getRows] 0]
  set height [[$first getSite] getHeight]
  set base [lindex [$first getOrigin] 1]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    # Cells not yet legalized count on every row that they overlap
    set y [expr {$base + (([$box yMin] - $base) / $height) * $height}]
    for {} {$y < [$box yMax]} {incr y $height} {
      dict lappend used $y [list [$box xMin] [$box xMax]]
    }
  }
  return [list $rows $used $height]
}

# The free place for a cell of the master nearest a spot, with its gap to
# the pin no more than reach, as {x y orient}, or nothing. The place is
# taken from rows.
proc block_diode_free_spot {rows_name master spot pin_box reach} {
  upvar 1 $rows_name rows
  lassign $rows segments used height
  lassign $spot spot_x spot_y
  set width [$master getWidth]
  # The diode's pin lies inside its box, and the next call measures from the pin
  set reach [expr {$reach - $width - $height}]
  set best {}
  set best_cost {}
  dict for {y row_segments} $segments {
    if {abs($y - $spot_y) > $reach + $height} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]]
    foreach segment $row_segments {
      lassign $segment x0 x1 step orient
      # Free stretches of the segment
      set free {}
      set edge $x0
      foreach box $taken {
        lassign $box left right
        if {$right <= $edge || $left >= $x1} continue
        if {$left > $edge} {
          lappend free [list $edge $left]
        }
        set edge [expr {max($edge, $right)}]
      }
      if {$edge < $x1} {
        lappend free [list $edge $x1]
      }
      foreach stretch $free {
        lassign $stretch left right
        # First and last site of the stretch that the cell fits
        set first [expr {$x0 + (($left - $x0 + $step - 1) / $step) * $step}]
        set last [expr {$x0 + (($right - $width - $x0) / $step) * $step}]
        if {$last < $first} continue
        set x [expr {$x0 + (($spot_x - $x0) / $step) * $step}]
        set x [expr {min(max($x, $first), $last)}]
        set dx [expr {max(0, max([$pin_box xMin] - $x - $width, $x - [$pin_box xMax]))}]
        set dy [expr {max(0, max([$pin_box yMin] - $y - $height, $y - [$pin_box yMax]))}]
        if {$dx + $dy > $reach} continue
        set cost [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best ne {}} {
    lassign $best x y
    dict lappend used $y [list $x [expr {$x + $width}]]
    set rows [list $segments $used $height]
  }
  return $best
}

# A cell within reach of a crowded pin that can make way for its diode,
# moved to the free site nearest it within block_diode_evict_reach um;
# returns the cell, or nothing. Clock, trunk and tie cells stay.
set block_diode_evict_reach 200
proc block_diode_evict {rows_name master spot pin_box reach} {
  upvar 1 $rows_name rows
  global views block_diode_evict_reach
  set block [ord::get_db_block]
  lassign $rows segments used height
  lassign $spot spot_x spot_y
  set width [$master getWidth]
  set inner [expr {$reach - $width - $height}]
  set ties [list [lindex $views(TIEHI_CELL_AND_PORT) 0] [lindex $views(TIELO_CELL_AND_PORT) 0]]
  set candidates {}
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$cell getType] ne "CORE" || [$cell getWidth] < $width
        || [$cell getName] in $ties} continue
    set box [$inst getBBox]
    set dx [expr {max(0, max([$pin_box xMin] - [$box xMax], [$box xMin] - [$pin_box xMax]))}]
    set dy [expr {max(0, max([$pin_box yMin] - [$box yMax], [$box yMin] - [$pin_box yMax]))}]
    if {$dx + $dy > $inner} continue
    # Gates at a block keep their own diodes' places
    set held 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        set held 1
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set held 1
        }
      }
    }
    if {$held} continue
    lappend candidates [list [expr {abs([$box xMin] - $spot_x) + abs([$box yMin] - $spot_y)}] $inst]
  }
  set units [$block getDbUnitsPerMicron]
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set box [$inst getBBox]
    set old [list [$box xMin] [$box yMin] [$inst getOrient]]
    set place [block_diode_free_spot rows [$inst getMaster] [lrange $old 0 1] $box \
      [expr {round($block_diode_evict_reach * $units)}]]
    if {$place eq {}} continue
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    # Its old place goes to the diode
    lassign $rows segments used height
    lassign $old old_x old_y old_orient
    set row_used [dict get $used $old_y]
    set index [lsearch -exact $row_used [list $old_x [$box xMax]]]
    dict set used $old_y [lreplace $row_used $index $index [list $old_x [expr {$old_x + $width}]]]
    set rows [list $segments $used $height]
    return [list $inst $old_x $old_y $old_orient]
  }
  return {}
}

# A diode on its free place, locked; else, where evict is set, on the place
# of a cell that makes way for it; else at the spot for the legalizer.
# Returns the cell that made way, 1, or 0 where the diode is left to the
# legalizer.
proc block_diode_place {rows_name diode master spot pin_box reach evict} {
  upvar 1 $rows_name rows
  set place [block_diode_free_spot rows $master $spot $pin_box $reach]
  set moved 1
  if {$place eq {} && $evict} {
    set made_way [block_diode_evict rows $master $spot $pin_box $reach]
    if {$made_way ne {}} {
      set place [lrange $made_way 1 3]
      set moved [lindex $made_way 0]
    }
  }
  if {$place eq {}} {
    $diode setLocation {*}$spot
    $diode setPlacementStatus PLACED
    return 0
  }
  lassign $place x y orient
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus LOCKED
  return $moved
}

# Diodes on free places stay locked through the legalization that follows
proc release_block_diodes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match block_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc add_block_diodes {cell {evict 0}} {
  global block_diode_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set reach [expr {round($block_diode_reach * [$block getDbUnitsPerMicron])}]
  set pins [block_diode_pins $master]

  # Diodes of this kind that serve no pin of their own net
  set served [dict create]
  foreach pin $pins {
    lassign $pin net box
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $master && [block_diode_gap $box [$iterm getBBox]] <= $reach} {
        dict set served [[$iterm getInst] getName] 1
      }
    }
  }
  set spare {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master && [string match block_diode_* [$inst getName]]
        && ![dict exists $served [$inst getName]]} {
      lappend spare $inst
    }
  }

  set rows [block_diode_rows]
  set added {}
  set moved {}
  set left_nets {}
  set unplaced 0
  set made_way {}
  set number 0
  set needing {}
  foreach pin $pins {
    lassign $pin net box spot
    if {[block_diode_near $net $box $master $reach]} continue
    # A spare diode on the pin's own net, wherever it stands
    set own {}
    foreach diode $spare {
      if {[[$diode findITerm A] getNet] eq $net} {
        set own $diode
        break
      }
    }
    if {$own ne {}} {
      set placed [block_diode_place rows $own $master $spot $box $reach $evict]
      if {$placed eq "0"} {
        incr unplaced
      } elseif {$placed ne "1"} {
        lappend made_way $placed
      }
      lappend moved $own
      set spare [lsearch -all -inline -not -exact $spare $own]
      continue
    }
    # The nearest spare diode within reach
    set nearest {}
    set nearest_gap {}
    foreach diode $spare {
      set gap [block_diode_gap $box [[$diode findITerm A] getBBox]]
      if {$gap <= $reach && ($nearest_gap eq {} || $gap < $nearest_gap)} {
        set nearest $diode
        set nearest_gap $gap
      }
    }
    if {$nearest ne {}} {
      set iterm [$nearest findITerm A]
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ni $left_nets} {
        lappend left_nets $old
      }
      $iterm disconnect
      $iterm connect $net
      lappend moved $nearest
      set spare [lsearch -all -inline -not -exact $spare $nearest]
      continue
    }
    lappend needing $pin
  }

  # Pins left over take the other spare diodes, then new ones
  foreach pin $needing {
    lassign $pin net box spot
    if {[llength $spare]} {
      set spare [lassign $spare diode]
      set iterm [$diode findITerm A]
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ni $left_nets} {
        lappend left_nets $old
      }
      $iterm disconnect
      $iterm connect $net
      lappend moved $diode
    } else {
      while {[$block findInst "block_diode_$number"] ne "NULL"} {
        incr number
      }
      set diode [odb::dbInst_create $block $master "block_diode_$number"]
      [$diode findITerm A] connect $net
      lappend added $diode
    }
    set placed [block_diode_place rows $diode $master $spot $box $reach $evict]
    if {$placed eq "0"} {
      incr unplaced
    } elseif {$placed ne "1"} {
      lappend made_way $placed
    }
  }

  # Diodes that no pin needs
  set removed {}
  foreach diode $spare {
    set old [[$diode findITerm A] getNet]
    if {$old ne "NULL" && $old ni $left_nets} {
      lappend left_nets $old
    }
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  puts "antennas: [llength $added] diodes added, [llength $moved] moved and [llength $removed] removed at the blocks'\
    pins ([llength $pins] pins, [llength $made_way] cells made way, $unplaced diodes left to the legalizer)"
  return [list $added $moved $left_nets $removed $made_way]
}

# Antenna repair with one new diode a gate
# For each pin that breaks a cumulative ratio, repair_antennas puts a diode
# beside every gate of the net, so a net with n such pins gets n beside
# each gate (four on a two-load net of release 1.4's top), where one serves.
# Of the diodes that a call adds, the one nearest each gate stays; they are
# not yet routed, so the others can go. Returns the count removed.
proc repair_antennas_sparing {cell args} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      dict set before [$inst getName] 1
    }
  }
  repair_antennas $cell {*}$args

  set kept [dict create]
  set surplus {}
  foreach diode [$block getInsts] {
    if {[$diode getMaster] ne $master || [dict exists $before [$diode getName]]} continue
    set pin [$diode findITerm A]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set box [$pin getBBox]
    set gate {}
    set gate_gap {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $master} continue
      set other [$iterm getBBox]
      set gap [expr {max(0, max([$box xMin] - [$other xMax], [$other xMin] - [$box xMax]))
        + max(0, max([$box yMin] - [$other yMax], [$other yMin] - [$box yMax]))}]
      if {$gate_gap eq {} || $gap < $gate_gap} {
        set gate [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set gate_gap $gap
      }
    }
    if {$gate eq {}} continue
    set key [list [$net getName] {*}$gate]
    if {![dict exists $kept $key]} {
      dict set kept $key [list $diode $gate_gap]
      continue
    }
    lassign [dict get $kept $key] other other_gap
    if {$gate_gap < $other_gap} {
      dict set kept $key [list $diode $gate_gap]
      lappend surplus $other
    } else {
      lappend surplus $diode
    }
  }
  foreach diode $surplus {
    odb::dbInst_destroy $diode
  }
  puts "antennas: [expr {[dict size $kept] + [llength $surplus]}] repair diodes added, [llength $surplus] of them removed as a second at their gate"
  return [llength $surplus]
}

# Repair diodes numbered from 1 without a gap
# repair_antennas names its diodes ANTENNA_<n> from a counter that starts,
# once a session, after the last of an unbroken run from 1, and crashes
# (SIGSEGV in setDiodeLoc) on a name that is taken further on. A gap left
# by removed diodes stopped top-route-25's routing stage that way. Each
# session that repairs antennas renumbers them first, before any detailed
# routing: the detailed router matches cells by name between its calls, and
# diodes renamed after its first call gave 150 Metal1 shorts.
proc renumber_repair_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      lappend diodes [list $number $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  foreach prefix {repair_diode_renumbered_ ANTENNA_} {
    set index 0
    foreach entry $diodes {
      set name $prefix[incr index]
      if {![[lindex $entry 1] rename $name]} {
        error "repair diode [[lindex $entry 1] getName] cannot be renamed $name"
      }
    }
  }
}
