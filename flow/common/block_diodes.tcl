# Antenna diodes at the blocks' pins, for the global route stage and the ECO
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
# it) is moved onto the net of the nearest pin that needs one within reach,
# where it already stands; only pins without such a diode get a new one,
# placed where it should go but not legalized. Returns the new diodes, the
# moved ones, and the nets that the moved ones left.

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

proc add_block_diodes {cell} {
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

  set added {}
  set moved {}
  set left_nets {}
  set inputs 0
  set loads 0
  set number 0
  foreach pin $pins {
    lassign $pin net box spot
    if {[block_diode_near $net $box $master $reach]} continue
    # The nearest spare diode within reach, if any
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
    while {[$block findInst "block_diode_$number"] ne "NULL"} {
      incr number
    }
    set diode [odb::dbInst_create $block $master "block_diode_$number"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}$spot
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  puts "antennas: [llength $added] diodes added and [llength $moved] moved at the blocks' pins ([llength $pins] pins)"
  return [list $added $moved $left_nets]
}
