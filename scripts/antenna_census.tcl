# Antenna diodes of a level by origin, and nets whose diodes outnumber their loads

read_db $::env(DB)
set block [ord::get_db_block]
set diode_master $::env(DIODE_CELL)

# Diodes by origin
# The flow names its own diodes (site pins, clock trunk); repair_antennas
# names its diodes ANTENNA_<n>.
set origins [dict create]
set per_net [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $diode_master} continue
  set name [$inst getName]
  set origin [expr {[string match ANTENNA_* $name] ? "antenna repair" : "flow"}]
  dict incr origins $origin
  if {$origin eq "flow"} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    error "diode $name is not connected"
  }
  dict incr per_net [$net getName]
}
if {[dict size $origins] == 0} {
  error "no $diode_master instance in [$block getName]"
}
dict for {origin count} $origins {
  puts [format "%-16s %5d diodes" $origin $count]
}

# Repair diodes against each net's gate loads
set shapes [dict create]
set stacked {}
dict for {name diodes} $per_net {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} {
      incr loads
    }
  }
  dict incr shapes "$diodes diodes on $loads loads"
  if {$diodes > $loads} {
    lappend stacked [list $name $diodes $loads]
  }
}
puts "repair diodes by net:"
foreach shape [lsort -dictionary [dict keys $shapes]] {
  puts [format "  %-24s %4d nets" $shape [dict get $shapes $shape]]
}
puts "nets with more repair diodes than loads: [llength $stacked]"
foreach entry [lsort -index 1 -integer -decreasing $stacked] {
  lassign $entry name diodes loads
  puts "  $name: $diodes diodes, $loads loads"
}
