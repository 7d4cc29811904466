# Antenna diodes at the blocks' pins, held against a database
#
# Every input pin of a block (a site or a memory macro) whose net no tie
# cell drives needs an antenna diode on the same net within REACH um of the
# pin, and every gate input that an output of a block named in LOAD_BLOCKS
# drives needs one within REACH um of the gate's pin. A memory macro's
# outputs carry their driver's diffusion on the pin's layer, so their loads
# are not judged. The distance is the Manhattan gap between the
# pin's box and the diode's pin box. Prints how many pins of each kind were
# judged, the farthest diode that served one, and every pin without one.
# Exits with an error if a pin has none, or if the database has no block.
#
# Settings (environment):
#   DB          database to judge
#   VIEWS       the level's views.tcl (names the tie cells)
#   DIODE_CELL  diode master            (sg13g2_antennanp)
#   REACH       largest gap, um         (40)
#   LOAD_BLOCKS blocks whose loads need diodes (ravine_site)
#
# Bad input that must fail: the same level's database from before global
# routing (4_cts.odb), where no pin has its diode yet.

source $::env(VIEWS)
read_db $::env(DB)
set block [ord::get_db_block]
set diode_master [expr {[info exists ::env(DIODE_CELL)] ? $::env(DIODE_CELL) : "sg13g2_antennanp"}]
set reach_um [expr {[info exists ::env(REACH)] ? $::env(REACH) : 40}]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $units)}]
set load_blocks [expr {[info exists ::env(LOAD_BLOCKS)] ? $::env(LOAD_BLOCKS) : "ravine_site"}]
set tie_masters [list [lindex $views(TIEHI_CELL_AND_PORT) 0] [lindex $views(TIELO_CELL_AND_PORT) 0]]

proc box_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {$dx + $dy}]
}

# Gap from a pin to the nearest diode on its net, or -1 if the net has none
proc nearest_diode {net pin_box} {
  global diode_master
  set best -1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $diode_master} continue
    set gap [box_gap $pin_box [$iterm getBBox]]
    if {$best < 0 || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

proc tie_driven {net} {
  global tie_masters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
      return 1
    }
  }
  return 0
}

set blocks 0
set judged [dict create inputs 0 loads 0 tied 0]
set farthest [dict create inputs 0 loads 0]
set missing {}
proc judge {kind name net box} {
  global judged farthest missing reach units
  dict incr judged $kind
  set gap [nearest_diode $net $box]
  if {$gap < 0 || $gap > $reach} {
    lappend missing [format "%s %s (net %s): %s" $kind $name [$net getName] \
      [expr {$gap < 0 ? "no diode on the net" : [format "nearest diode %.2f um away" [expr {$gap / double($units)}]]}]]
  } elseif {$gap > [dict get $farthest $kind]} {
    dict set farthest $kind $gap
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr blocks
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[tie_driven $net]} {
      dict incr judged tied
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      judge inputs $pin_name $net [$iterm getBBox]
      continue
    }
    if {[[$inst getMaster] getName] ni $load_blocks} continue
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {![$sink isInputSignal] || [[$gate getMaster] isBlock]
          || [[$gate getMaster] getName] eq $diode_master} continue
      judge loads "[$gate getName]/[[$sink getMTerm] getName]" $net [$sink getBBox]
    }
  }
}
if {$blocks == 0} {
  error "no block in [$block getName]"
}

puts [format "%d blocks; %d block inputs and %d gates that blocks drive judged, %d tied inputs left out" \
  $blocks [dict get $judged inputs] [dict get $judged loads] [dict get $judged tied]]
puts [format "farthest diode that served: %.2f um from a block input, %.2f um from a gate (reach %.2f um)" \
  [expr {[dict get $farthest inputs] / double($units)}] [expr {[dict get $farthest loads] / double($units)}] $reach_um]
puts "pins without a diode within reach: [llength $missing]"
foreach line [lrange $missing 0 49] {
  puts "  $line"
}
if {[llength $missing] > 50} {
  puts "  and [expr {[llength $missing] - 50}] more"
}
if {[llength $missing] > 0} {
  error "[llength $missing] block pins without an antenna diode within $reach_um um"
}
puts "block diodes: pass"
