# Pin groups of a placed or routed level, printed as reStructuredText tables

read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]

proc um {value} {
  return [format %.2f [expr {$value / 1e3}]]
}

# Group of a pin, from its name
proc group_of {name} {
  switch -regexp -matchvar match -- $name {
    {^fmt(\d)_} { return "formatter [lindex $match 1]" }
    {^fill_} { return "fill port" }
    {^(clk|s_axi_aclk)$} { return "clocks" }
    {^(rst_n|s_axi_aresetn)$} { return "resets" }
    {^(s_axi_|irq$)} { return "AXI4-Lite" }
    {^scan_} { return "scan" }
  }
  error "pin $name belongs to no group"
}

# Edge of a pin box
proc edge_of {box} {
  global die
  set reach 2000
  if {[$box yMin] - [$die yMin] <= $reach} { return south }
  if {[$die yMax] - [$box yMax] <= $reach} { return north }
  if {[$box xMin] - [$die xMin] <= $reach} { return west }
  if {[$die xMax] - [$box xMax] <= $reach} { return east }
  error "a pin box at ([um [$box xMin]], [um [$box yMin]]) um lies on no edge"
}

# Signal pin shapes by edge, and supply pin shapes
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set along [expr {($edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2}]
      set row [list $along [$bterm getName] [[$box getTechLayer] getName] $edge [$box getDX] [$box getDY]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [concat $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        lappend pins $row
      }
      incr boxes
    }
  }
  if {$boxes == 0} {
    error "pin [$bterm getName] has no shape"
  }
}

# Runs of one group along one edge, south first, each west to east or south to north
set runs {}
foreach edge {south north west east} {
  foreach pin [lsort -integer -index 0 [lsearch -all -inline -index 3 $pins $edge]] {
    set key [list [group_of [lindex $pin 1]] $edge]
    if {[llength $runs] && [lindex $runs end 0] eq $key} {
      lset runs end 1 end+1 $pin
    } else {
      lappend runs [list $key [list $pin]]
    }
  }
}

puts "$design outline: [um [$die dx]] x [um [$die dy]] um, [llength $pins] signal pin shapes, [llength $supplies] supply pin shapes"
puts ""
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Group"
puts "     - Edge"
puts "     - Pins"
puts "     - From, to (um)"
puts "     - Pitch (um)"
puts "     - Layer"
puts "     - First pin, last pin"
foreach run $runs {
  lassign $run key members
  lassign $key group edge
  set positions [lmap pin $members {lindex $pin 0}]
  set pitches {}
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    dict incr pitches [um [expr {$b - $a}]]
  }
  set pitch_text [join [lsort -real [dict keys $pitches]] ", "]
  if {[dict size $pitches] > 3} {
    set pitch_text "[tcl::mathfunc::min {*}[dict keys $pitches]] to [tcl::mathfunc::max {*}[dict keys $pitches]]"
  }
  puts "   * - $group"
  puts "     - $edge"
  puts "     - [llength $members]"
  puts "     - [um [lindex $positions 0]], [um [lindex $positions end]]"
  puts "     - $pitch_text"
  puts "     - [join [lsort -unique [lmap pin $members {lindex $pin 2}]] {, }]"
  puts "     - ``[lindex $members 0 1]``, ``[lindex $members end 1]``"
}

# Supply pins, each shape
if {[llength $supplies]} {
  puts ""
  puts ".. list-table::"
  puts "   :header-rows: 1"
  puts ""
  puts "   * - Net"
  puts "     - Edge"
  puts "     - Layer"
  puts "     - x from, to (um)"
  puts "     - y from, to (um)"
  foreach supply [lsort -integer -index 0 $supplies] {
    lassign $supply along name layer edge width height x0 y0 x1 y1
    puts "   * - $name"
    puts "     - $edge"
    puts "     - $layer"
    puts "     - [um $x0], [um $x1]"
    puts "     - [um $y0], [um $y1]"
  }
}

# Sizes of the signal pin shapes
puts ""
set sizes {}
foreach pin $pins {
  lassign $pin along name layer edge width height
  dict lappend sizes "$layer [um $width] x [um $height] um" $name
}
dict for {size names} $sizes {
  puts "$size: [llength $names] pins"
}
