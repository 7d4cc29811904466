# ravine_site floorplan: scan flip-flops, outline, macros, pins and power grid

source $::env(FLOW_COMMON)/flow.tcl
source $::env(SITE_SETTINGS)
read_views $::env(VIEWS)
set build $::env(SITE_BUILD)
set_thread_count $::env(THREADS)

# Netlist and constraints
read_lefs
read_libraries $corners
read_verilog $::env(NETLIST)
link_design $design
source $views(PLATFORM_DIR)/setRC.tcl
set_dont_use $views(DONT_USE_CELLS)
set ::flow_scan_enable_free 1
read_constraints $::env(SDC)

set synthesized [cell_summary]

# Buffers and ties
# Synthesis buffers go before the ties are split, so that each tie ends up beside its load
remove_buffers
set unbuffered [cell_summary]
foreach tie [list $views(TIELO_CELL_AND_PORT) $views(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# Scan flip-flops
# They are swapped in here because scan_replace crashes on this kit once the
# power grid exists. Chains are stitched after global placement.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
set scanned [cell_summary]

# Outline
# Core area = (cells after scan, plus the repair allowance, plus macros) over
# the target utilization. The die is 2:1 and the core is inset by the
# margins, so with H the die height, (2H - 2mx)(H - 2my) = core area.
set block [ord::get_db_block]
set macros {}
foreach name $macro_order {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend macros $inst
    }
  }
}
set cell_area [dict get $scanned area]
set macro_area [dict get $scanned macro_area]
set core_area [expr {($cell_area * (1 + $repair_allowance) + $macro_area) / $utilization_target}]
set mx $core_margin_x
set my $core_margin_y
set a $aspect_ratio
set b [expr {2 * $a * $my + 2 * $mx}]
set height [expr {($b + sqrt($b * $b - 4 * $a * (4 * $mx * $my - $core_area))) / (2 * $a)}]

# The macros must fit side by side below the north edge
set macro_width 0
foreach inst $macros {
  set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / 1e3}]
}
if {$a * $height - 2 * $mx < $macro_width} {
  puts "outline: the macros set the width, so utilization falls below target"
  set height [expr {($macro_width + 2 * $mx) / $a}]
}

# Rows are 3.78 um and sites 0.48 um
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $views(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / 1e3}]
set site_width [expr {[$site getWidth] / 1e3}]
set rows [expr {int(ceil(($height - 2 * $my) / $row_height - 1e-9))}]
set height [expr {2 * $my + $rows * $row_height}]
set width [expr {$a * $height}]
set core_width [expr {floor(($width - 2 * $mx) / $site_width + 1e-9) * $site_width}]
initialize_floorplan -site $views(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$height - $my}]]
puts [format "outline: %.2f x %.2f um die for %.0f um2 of cells (%.0f um2 with repair) and %.0f um2 of macros" \
  $width $height $cell_area [expr {$cell_area * (1 + $repair_allowance)}] $macro_area]

# Tracks
# The platform's Metal1 to Metal5 tracks miss the cells' grid. Tracks on the
# 0.48 um site pitch and 0.42 um row fraction route much faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# Both sit against the north edge in R0, so their pins face the logic. The
# skew delay takes the west corner and the fail log the east corner.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
proc on_grid {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}
foreach inst $macros side {west east} {
  set master [$inst getMaster]
  set macro_width [expr {[$master getWidth] / 1e3}]
  set macro_height [expr {[$master getHeight] / 1e3}]
  set x [expr {$side eq "west" ? $core_left : [on_grid [expr {$core_right - $macro_width}] $core_left $site_width]}]
  set y [on_grid [expr {$core_top - $macro_height}] $core_bottom $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
check_macros

# Halos and short rows
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] / 1e3 < $min_row_width} {
    create_blockage -region [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
      [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
    incr blocked
  }
}
puts "blocked $blocked short rows"

# Read data registers
# Each SRAM's read data flip-flops are fixed in the two rows below its halo,
# each with its D pin under its read pin, alternating between the rows so
# that neighbours clear each other. Left to the placer, they followed their
# loads up to 294 um away, and a bare read data wire of that length loads
# the pin beyond the macro's 64 fF limit.
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == round($y * 1e3)} {
      return $row
    }
  }
  error "no row at $y um"
}
foreach inst $macros {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      lappend pins [list [expr {[[$iterm getBBox] xCenter] / 1e3}] $iterm]
    }
  }
  set first_row [expr {[on_grid [expr {[[$inst getBBox] yMin] / 1e3 - $macro_halo_y}] $core_bottom $row_height] - $row_height}]
  set fixed 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin pin_x iterm
    set y [expr {$first_row - ($fixed % 2) * $row_height}]
    set orientation [[row_at $y] getOrient]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set flop [$load getInst]
      set flop_width [expr {[[$flop getMaster] getWidth] / 1e3}]
      set pin_offset [expr {[[[$load getMTerm] getBBox] xCenter] / 1e3}]
      set x [on_grid [expr {$pin_x - $pin_offset}] $core_left $site_width]
      set x [expr {min(max($x, $core_left), $core_right - $flop_width)}]
      place_inst -name [$flop getName] -location [list $x $y] -orientation $orientation -status FIRM
    }
    incr fixed
  }
  puts "floorplan: $fixed read data registers of [$inst getName] fixed below its pins"
}

# Sequencer
# Held with its registers' input cones in a box at the top of the south
# band's middle, the nearest it may come to the compare and drive logic that
# it feeds. Unheld, that logic pulled it 391 um up the core.
set macro_bottom [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] / 1e3}}]]
set band_top [on_grid [expr {($core_bottom + $macro_bottom) / 2}] $core_bottom $row_height]
set box_west [on_grid [expr {$width / 2 - $sequencer_box_width / 2}] $core_left $site_width]
set box_south [on_grid [expr {$band_top - $sequencer_box_height}] $core_bottom $row_height]
set group [hold_units sequencer {^u_sequencer\.} \
  [list [list $box_west $box_south [expr {$box_west + $sequencer_box_width}] $band_top]]]
set registers [llength [$group getInsts]]
set gates [hold_cones $group [$group getInsts]]
puts "floorplan: $registers registers and $gates gates held in region sequencer"

# Pins
# Every signal pin is on the south edge, in the order of the settings. The
# groups run outwards from the clock pin in the middle, with alternate pins
# on the two pin layers. Pins are 0.2 x 0.8 um, just over the minimum area.
set pin_size {0.20 0.80}
set pin_y 0.40
proc place_pin_groups {groups x step} {
  global pin_layers pin_y pin_size pin_group_gap
  set index 0
  foreach group $groups {
    foreach pin $group {
      place_pin -pin_name $pin -layer [lindex $pin_layers [expr {$index % 2}]] -location [list $x $pin_y] -pin_size $pin_size
      set x [expr {$x + $step}]
      incr index
    }
    set x [expr {$x + ($step > 0 ? 1 : -1) * $pin_group_gap - $step}]
  }
}
set middle [on_grid [expr {$width / 2}] 0 0.48]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $middle $pin_y] -pin_size $pin_size
place_pin_groups [lreverse [lmap group $west_pin_groups {lreverse $group}]] [expr {$middle - $pin_group_gap}] [expr {-$pin_pitch}]
place_pin_groups $east_pin_groups [expr {$middle + $pin_group_gap}] $pin_pitch

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name site_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid site_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid site_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -offset $topmetal1_offset
add_pdn_connect -grid site_grid -layers {Metal1 TopMetal1}

# Metal5 straps across the macros' upright Metal4 supply pins
# They stay over the macros. Across the rows, parallel to the rails, pdngen
# could not connect the rails to TopMetal1 any more (PDN-0179).
define_pdn_grid -macro -name sram_grid -cells [list $skew_macro $log_macro] -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset $metal5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# Cells are not placed yet, so only the grid and the macros are checked here
check_supplies $supply_nets -floorplanning

# Database and report
write_db $build/2_floorplan.odb
write_stage_report $build/2_floorplan.rpt "ravine_site floorplan" $slow_corner $fast_corner 0
set out [open $build/2_floorplan.rpt a]
puts $out [format "%-28s %d cells (%d buffers, %d inverters), %d flip-flops, %.0f um2" synthesized \
  [dict get $synthesized cells] [dict get $synthesized buffers] [dict get $synthesized inverters] \
  [dict get $synthesized flops] [dict get $synthesized area]]
puts $out [format "%-28s %d cells, %.0f um2" "without synthesis buffers" [dict get $unbuffered cells] [dict get $unbuffered area]]
puts $out [format "%-28s %d cells, %.0f um2" "with split ties and scan" [dict get $scanned cells] [dict get $scanned area]]
close $out
