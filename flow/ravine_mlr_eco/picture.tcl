# Picture of the changed cells and their surroundings on the changed top
read_db $::env(DB)
set box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  set bbox [$inst getBBox]
  lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
if {![llength $box]} {
  error "$::env(DB) holds no cell of the change"
}
set x0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]]
set y0 [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]]
set x1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]]
set y1 [tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]]

# Margin of 20 um around the changed cells
set margin 20000
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / 1000.0}
}]
select -type Inst -name eco1_* -highlight 0
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -resolution 0.25 $::env(PICTURE)
puts "picture: [llength $box] changed cells in $area um"
