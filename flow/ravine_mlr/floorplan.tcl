# ravine_mlr floorplan: scan flip-flops, outline, sites, pattern banks, pins and power grid

source $::env(FLOW_COMMON)/flow.tcl
source $::env(TOP_SETTINGS)
read_views $::env(VIEWS)
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

# Netlist and constraints
read_lefs
read_libraries $corners
read_verilog $::env(NETLIST)
link_design $design
set_wire_parasitics $corners
set_dont_use $views(DONT_USE_CELLS)
set ::flow_scan_enable_free 1
read_constraints $::env(SDC)
set synthesized [cell_summary]

# Buffers and ties
remove_buffers
foreach tie [list $views(TIELO_CELL_AND_PORT) $views(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# Scan flip-flops, before the power grid exists
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
set scanned [cell_summary]

# Blocks, found by master
set db [ord::get_db]
set block [ord::get_db_block]
set sites {}
foreach inst [instances_of $site_master] {
  regexp {(\d+)\D*$} [$inst getName] -> number
  dict set sites $number $inst
}
if {[lsort [dict keys $sites]] ne {0 1 2 3}} {
  error "expected sites 0 to 3, found [dict keys $sites]"
}
# A bank macro's name ends in its bank and then its vector (0 even, 1 odd)
set banks {}
foreach inst [instances_of $bank_master] {
  lassign [lrange [regexp -all -inline {\d+} [$inst getName]] end-1 end] bank vector
  dict set banks $bank,$vector $inst
}
if {[dict size $banks] != 8} {
  error "expected eight pattern bank macros, found [dict size $banks]"
}

set site_width [expr {[[$db findMaster $site_master] getWidth] / 1e3}]
set site_height [expr {[[$db findMaster $site_master] getHeight] / 1e3}]
set bank_width [expr {[[$db findMaster $bank_master] getWidth] / 1e3}]
set bank_height [expr {[[$db findMaster $bank_master] getHeight] / 1e3}]
foreach library [$db getLibs] {
  set found [$library findSite $views(PLACE_SITE)]
  if {$found ne "NULL"} {
    set row_height [expr {[$found getHeight] / 1e3}]
  }
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Outline, west to east
set site_x(0) $die_edge
set site_x(1) [snap [expr {$site_x(0) + $site_width + $site_channel}] $track_pitch]
set column_x(0) [snap [expr {$site_x(1) + $site_width + $memory_gap}] $track_pitch]
set column_x(1) [snap [expr {$column_x(0) + $bank_width + $column_gap}] $track_pitch]
set column_x(2) [snap [expr {$column_x(1) + $bank_width + $fill_gap}] $track_pitch]
set column_x(3) [snap [expr {$column_x(2) + $bank_width + $column_gap}] $track_pitch]
set bank_east [expr {$column_x(3) + $bank_width}]
set site_x(2) [snap [expr {$bank_east + $memory_gap}] $track_pitch]
set site_x(3) [snap [expr {$site_x(2) + $site_width + $site_channel}] $track_pitch]
set die_width [snap [expr {$site_x(3) + $site_width + $die_edge}] $track_pitch]

# Outline, south to north
set south [expr {$core_margin_y + $south_rows * $row_height}]
set upper_y [expr {$core_margin_y + ceil(($south + $bank_height + $bank_channel - $core_margin_y) / $row_height) * $row_height}]
set block_top [expr {max($upper_y + $bank_height, $south + $site_height)}]
set rows [expr {int(ceil(($block_top + $north_margin - 2 * $core_margin_y) / $row_height))}]
set die_height [expr {2 * $core_margin_y + $rows * $row_height}]

initialize_floorplan -site $views(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "outline: %.2f x %.2f um, bank channel %.2f um" $die_width $die_height \
  [expr {$upper_y - $south - $bank_height}]]

# Tracks
# The platform's Metal1 to Metal5 tracks miss the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Sites, all upright so that their formatter pins keep the formatter's order
foreach number {0 1 2 3} {
  place_macro -macro_name [[dict get $sites $number] getName] -location [list $site_x($number) $south] \
    -orientation R0 -exact
}

# Pattern banks, a column each. The lower row is mirrored so that both rows
# face their pins into the channel between them.
foreach number {0 1 2 3} {
  place_macro -macro_name [[dict get $banks $number,0] getName] -location [list $column_x($number) $south] \
    -orientation MX -exact
  place_macro -macro_name [[dict get $banks $number,1] getName] -location [list $column_x($number) $upper_y] \
    -orientation R0 -exact
}
check_macros

# Rows and keep-outs
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width

# Rows cleared
# Rows kept free below each site for its pins' routes. No cell goes above
# the blocks, where the supply taps are, nor into the gaps beside the bank
# columns, which carry the line and fill buses down from the channel. Above
# a bank macro only TopMetal1 runs north and south, so a cell up there costs
# a crossing of the macro row that the global router can't find room for.
# The rows at both mouths of a gap are kept free as well: with repeaters
# there, the buses turning into the gap beside site 1 overflowed by one or
# two tracks along its south mouth after 50 rip-up iterations.
# The rows are cut rather than blocked, since the global placer counts every
# placement blockage against each region.
proc clear_rows {boxes} {
  global min_row_width
  set block [ord::get_db_block]
  set cleared 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    lassign [$row getOrigin] origin y
    set site_width [[$row getSite] getWidth]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * 1e3)}}] west south east north
      if {[$row_box yMin] >= $north || [$row_box yMax] <= $south} continue
      set kept {}
      foreach span $spans {
        lassign $span from to
        if {$east <= $from || $west >= $to} {
          lappend kept $span
          continue
        }
        if {$west > $from} {
          lappend kept [list $from $west]
        }
        if {$east < $to} {
          lappend kept [list $east $to]
        }
      }
      set spans $kept
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$row_box xMin] [$row_box xMax]]} continue

    # The row is replaced by its pieces on the same site grid
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    incr cleared
    set part 0
    foreach span $spans {
      lassign $span from to
      set first [expr {$origin + int(ceil(double($from - $origin) / $site_width)) * $site_width}]
      set count [expr {($to - $first) / $site_width}]
      if {$count * $site_width < round($min_row_width * 1e3)} continue
      odb::dbRow_create $block ${name}_$part $site $first $y $orient HORIZONTAL $count $site_width
      incr part
    }
  }
  return $cleared
}
set channel_south [expr {$south + $bank_height + $macro_halo_y}]
set channel_north [expr {$upper_y - $macro_halo_y}]
set upper_north [expr {$upper_y + $bank_height}]
set keep_out [expr {$site_keep_out_rows * $row_height}]
set cleared {}
foreach number {0 1 2 3} {
  lappend cleared [list $site_x($number) [expr {$south - $keep_out}] [expr {$site_x($number) + $site_width}] $south]
}
lappend cleared [list 0 [expr {$south + $site_height}] $die_width $die_height]
foreach {west east} [list [expr {$site_x(1) + $site_width}] $column_x(0) \
  [expr {$column_x(1) + $bank_width}] $column_x(2) $bank_east $site_x(2)] {
  lappend cleared [list $west [expr {$south - $keep_out}] $east [expr {$channel_south + $keep_out}]] \
    [list $west [expr {$channel_north - $keep_out}] $east $upper_north]
}
# The fill bus fans out from the fill gap's north mouth to all eight banks.
# On top-route-4, 70% of the router's markers lay in the 50 um just above
# that mouth, where the arbitration logic stood at 90% density in its way.
# The two rows beside the banks' pins stay for their read data registers.
# The halo ends 1.44 um below the first of them, so the cut counts its two
# rows from that row. Counted from the halo, it took the second row at the
# mouth, and two read data flip-flops of bank 2 found no room there.
set fill_west [expr {$column_x(1) + $bank_width}]
set channel_row [expr {$core_margin_y + ceil(($channel_south - $core_margin_y) / $row_height - 1e-6) * $row_height}]
lappend cleared [list [expr {$fill_west - $fill_mouth_margin}] [expr {$channel_row + 2 * $row_height}] \
  [expr {$column_x(2) + $fill_mouth_margin}] [expr {$channel_south + $fill_mouth_height}]]
puts "floorplan: [clear_rows $cleared] rows cut below the sites, above the blocks and in the gaps"

# Row ends under the supply straps
# A row's Metal1 rail takes its supply only where a TopMetal1 strap of its
# net crosses it, every topmetal1_pitch, with the other net's straps midway.
# Within a row each point is thus at most half a pitch from a feed of its
# net, and the cells on either side of a feed share it. A row cut at a
# macro's edge or a gap's mouth ended up to a whole pitch past its last
# feed, and every cell in that end drew through the one via stack: on
# top-route-12 the 40 um end of the rows below bank 3's east end, packed
# with the line buses' repeaters, carried 1.59 times the current density
# limit in the rail beside the stack. Each cut end of a row therefore moves
# inward to just past the outer edge of the nearest strap, of either net,
# so that both nets feed the rail within half a pitch of its end. A piece
# that would come out shorter than min_row_width keeps its ends, and so do
# the rows within three row heights of each bank row's pins, whose two
# nearest rows hold the read data registers: moved, they lost the outermost
# registers' places, and in top-route-13 four of them stood up to 147 um
# from their pins.
proc strap_edges {} {
  global topmetal1_width topmetal1_pitch topmetal1_offset
  set core [[ord::get_db_block] getCoreArea]
  set step [expr {round($topmetal1_pitch * 1e3 / 2)}]
  set half [expr {round($topmetal1_width * 1e3 / 2)}]
  set first [expr {[$core xMin] + round($topmetal1_offset * 1e3)}]
  set edges {}
  for {set centre $first} {$centre < [$core xMax]} {incr centre $step} {
    lappend edges [list [expr {$centre - $half}] [expr {$centre + $half}]]
  }
  return $edges
}
proc snap_row_ends {kept_bands} {
  global min_row_width
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges [strap_edges]
  set moved 0
  set kept 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set held 0
    foreach band $kept_bands {
      lassign $band south north
      if {[$box yMin] >= round($south * 1e3) && [$box yMax] <= round($north * 1e3)} {
        set held 1
      }
    }
    if {$held} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set from [$box xMin]
    set to [$box xMax]
    # The first site west of each strap that leaves it wholly on the rail
    if {$from > [$core xMin]} {
      foreach edge $edges {
        set start [expr {$from + int(floor(double([lindex $edge 0] - $from) / $site_width)) * $site_width}]
        if {$start >= $from} {
          set from $start
          break
        }
      }
    }
    if {$to < [$core xMax]} {
      foreach edge [lreverse $edges] {
        set end [expr {$to - int(floor(double($to - [lindex $edge 1]) / $site_width)) * $site_width}]
        if {$end <= $to} {
          set to $end
          break
        }
      }
    }
    if {$from == [$box xMin] && $to == [$box xMax]} continue
    if {$to - $from < round($min_row_width * 1e3)} {
      incr kept
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $from $y $orient HORIZONTAL [expr {($to - $from) / $site_width}] $site_width
    incr moved
  }
  puts "floorplan: $moved rows with their cut ends moved under a strap, $kept too short to move"
}
snap_row_ends [list [list $channel_south [expr {$channel_south + 3 * $row_height}]] \
  [list [expr {$channel_north - 3 * $row_height}] $channel_north]]

# Units held in place
# The request queues (F1) and the arbiters sit in the middle of the channel,
# where a queue's pop, which waits for every bank's grant, stays local. The
# crossbar's output registers (F4) of sites 0 and 1 sit at the channel's
# west end and those of sites 2 and 3 at its east end, where their line
# buses leave for the gaps beside the bank rows. The bank data registers and
# the rest of the crossbar fill the channel between them. Left free, the
# placer pulls the queues down beside the sites, spreads the arbiters along
# the 3.3 mm channel and takes the line buses over the lower bank row.
# The placer takes no region inside another, so the channel's region leaves
# out the middle and the ends.
# The global placer places a region's members within the bounding box of
# the region's boxes, and each region apart from the others, so that two
# regions whose boxes overlap stack their cells. Every region here is
# therefore a single box. The arbitration box stands above the fill gap's
# cleared mouth, and the memory channel is split into a region each side of
# it. With the channel's region spanning the arbitration box, and the
# arbitration box spanning the mouth, the two regions' cells stood at up to
# 95% density over the mouth (top-route-4).
set corridor_west [expr {$fill_west - $fill_mouth_margin}]
set corridor_east [expr {$column_x(2) + $fill_mouth_margin}]
set middle_x [expr {($fill_west + $column_x(2)) / 2}]
set arbitration_west [snap [expr {$middle_x - $arbitration_width / 2}] $track_pitch]
set arbitration_east [snap [expr {$middle_x + $arbitration_width / 2}] $track_pitch]
set arbitration_south [expr {$channel_south + $fill_mouth_height}]
set arbitration_north [expr {$arbitration_south + $arbitration_height}]
set west_end [snap [expr {$column_x(0) + $crossbar_end_width}] $track_pitch]
set east_end [snap [expr {$bank_east - $crossbar_end_width}] $track_pitch]
set groups [list \
  [hold_units arbitration $arbitration_units \
    [list [list $arbitration_west $arbitration_south $arbitration_east $arbitration_north]]] \
  [hold_units crossbar_west $crossbar_west_units [list [list $column_x(0) $channel_south $west_end $channel_north]]] \
  [hold_units crossbar_east $crossbar_east_units [list [list $east_end $channel_south $bank_east $channel_north]]] \
  [hold_units channel_west $channel_west_units [list [list $west_end $channel_south $arbitration_west $channel_north]]] \
  [hold_units channel_east $channel_east_units [list [list $arbitration_east $channel_south $east_end $channel_north]]]]

# Read data registers
# Each bank's read data flip-flops are fixed in the two rows beside its pin
# edge, each with its D pin over or under the read pin that drives it,
# neighbours alternating between the rows. In the channel's regions, those
# of banks 0 and 3 stood up to 162 um from their pins.
proc rows_beside {macro pin_y} {
  set box [$macro getBBox]
  set above [expr {2 * $pin_y > [$box yMin] + [$box yMax]}]
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$above && [$row_box yMin] >= [$box yMax]} {
      dict lappend found [$row_box yMin] $row
    } elseif {!$above && [$row_box yMax] <= [$box yMin]} {
      dict lappend found [$row_box yMin] $row
    }
  }
  set heights [lsort -integer [dict keys $found]]
  set nearest [expr {$above ? [lrange $heights 0 1] : [lreverse [lrange $heights end-1 end]]}]
  return [lmap y $nearest {dict get $found $y}]
}

# The piece of a cut row nearest to x
proc row_piece {pieces x} {
  set best {}
  foreach row $pieces {
    set row_box [$row getBBox]
    set distance [expr {max([$row_box xMin] - $x, $x - [$row_box xMax], 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}
# The pins are taken from east to west, so that flip-flops at the end of a
# cut row move west just far enough to fit. Repair may upsize a fixed
# flip-flop, so each keeps some room. One that finds none is left to the
# placer.
set resize_room 4.8
set fixed 0
set left 0
foreach macro [instances_of $bank_master] {
  set row_starts {}
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend pins [list [expr {[[$iterm getBBox] xCenter] / 1e3}] $iterm]
    }
  }
  set rows [rows_beside $macro [expr {[[[lindex $pins 0 1] getBBox] yCenter]}]]
  set count 0
  foreach pin [lsort -real -decreasing -index 0 $pins] {
    lassign $pin pin_x iterm
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set flop [$load getInst]
      if {[$flop getGroup] ne "NULL"} {
        [$flop getGroup] removeInst $flop
      }
      set pin_box [[$load getMTerm] getBBox]
      set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2e3}]
      set flop_width [expr {[[$flop getMaster] getWidth] / 1e3}]
      set row [row_piece [lindex $rows [expr {$count % 2}]] [expr {round($pin_x * 1e3)}]]
      set row_box [$row getBBox]
      set pitch [expr {[[$row getSite] getWidth] / 1e3}]
      set row_west [expr {[$row_box xMin] / 1e3}]
      set x [expr {$row_west + floor(($pin_x - $offset - $row_west) / $pitch + 1e-9) * $pitch}]
      set east [expr {[dict exists $row_starts $row] ? [dict get $row_starts $row] : [$row_box xMax] / 1e3}]
      set room [expr {$east - $flop_width - $resize_room - $row_west}]
      set x [expr {min($x, $row_west + floor($room / $pitch + 1e-9) * $pitch)}]
      if {$x < $row_west} {
        incr left
        continue
      }
      place_inst -name [$flop getName] -location [list $x [expr {[$row_box yMin] / 1e3}]] \
        -orientation [$row getOrient] -status FIRM
      dict set row_starts $row $x
      incr fixed
    }
    incr count
  }
}
puts "floorplan: $fixed read data registers fixed beside their bank pins, $left left to the placer"

foreach group $groups {
  set registers [llength [$group getInsts]]
  set seeds {}
  foreach macro [instances_of $bank_master] {
    set name [[$group getRegion] getName]
    if {[info exists bank_seeds($name)] && [regexp $bank_seeds($name) [$macro getName]]} {
      lappend seeds $macro
    }
  }
  set gates [hold_cones $group [concat [$group getInsts] $seeds]]
  puts "floorplan: $registers registers and $gates gates held in region [[$group getRegion] getName]"
}

# Formatter pins, each right below the site pin that it connects to
foreach number {0 1 2 3} {
  foreach iterm [[dict get $sites $number] getITerms] {
    if {![regexp {^fmt_(\w+)\[(\d+)\]$} [[$iterm getMTerm] getName] -> function bit]} {
      continue
    }
    set x [expr {[[$iterm getBBox] xCenter] / 1e3}]
    place_pin -pin_name "fmt${number}_${function}\[$bit\]" -layer $pin_layer -location [list $x 0.5] -pin_size $pin_size
  }
}

# Fill, AXI4-Lite, clocks, resets and scan under the bank block, clk in the middle
set middle [snap [expr {$die_width / 2}] $track_pitch]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $middle 0.5] -pin_size $pin_size
set first [expr {$column_x(0) + $pin_inset}]
set last [expr {$middle - $pin_inset}]
set pitch [expr {floor(($last - $first) / ([llength $west_of_clock] - 1) / $track_pitch) * $track_pitch}]
set x [expr {$last - ([llength $west_of_clock] - 1) * $pitch}]
foreach name $west_of_clock {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0.5] -pin_size $pin_size
  set x [expr {$x + $pitch}]
}
set first [expr {$middle + $pin_inset}]
set last [expr {$bank_east - $pin_inset}]
set pitch [expr {floor(($last - $first) / ([llength $east_of_clock] - 1) / $track_pitch) * $track_pitch}]
set x $first
foreach name $east_of_clock {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0.5] -pin_size $pin_size
  set x [expr {$x + $pitch}]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 9]"
}

# Reset synchronizers
# A box in the south band over the reset pins. Left free, the core's
# followed its scan bypass multiplexer, which joins the arbitration region
# as part of its registers' input cones, up into the bank channel.
set reset_x {}
foreach name $asynchronous_inputs {
  lappend reset_x [expr {[[[$block findBTerm $name] getBBox] xCenter] / 1e3}]
}
set reset_middle [expr {([tcl::mathfunc::min {*}$reset_x] + [tcl::mathfunc::max {*}$reset_x]) / 2}]
set reset_box [list [snap [expr {$reset_middle - $reset_width / 2}] $track_pitch] $core_margin_y \
  [snap [expr {$reset_middle + $reset_width / 2}] $track_pitch] [expr {$core_margin_y + $reset_height}]]
set resets [hold_units reset_sync $reset_units [list $reset_box]]
puts "floorplan: [llength [$resets getInsts]] cells held in region reset_sync"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 runs across the whole die, over the sites too, in pairs with VSS
# below VDD. The northmost pair lies over the north end of the sites'
# TopMetal1 supply pins, so that the taps feed the sites directly. With that
# pair north of the sites, as in top-route-4, the taps reached the sites only
# through the channels and through the Metal5 straps along the sites' north
# edge, which then carried up to 1.45 times the specification's current
# density limit.
proc supply_pin_top {master} {
  set top 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set top [expr {max($top, [$box yMax])}]
      }
    }
  }
  return [expr {$top / 1e3}]
}
set pair [expr {2 * $topmetal2_width + $topmetal2_spacing}]
set pair_top [expr {$south + [supply_pin_top [$db findMaster $site_master]] - $topmetal2_pin_inset}]
set topmetal2_offset [expr {fmod($pair_top - $pair - $core_margin_y, $topmetal2_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
  -pitch $topmetal2_pitch -offset $topmetal2_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Sites: their TopMetal1 supply pins meet the TopMetal2 straps from below
define_pdn_grid -name site -macro -cells $site_master
add_pdn_connect -grid site -layers {TopMetal1 TopMetal2}

# Pattern banks: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name bank -macro -cells $bank_master -halo {2.0 2.0}
add_pdn_stripe -grid bank -layer Metal5 -width $bank_metal5_width -pitch $bank_metal5_pitch \
  -offset $bank_metal5_offset -starts_with POWER
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# The row ends were moved under the straps as strap_edges computes them;
# every TopMetal1 strap that pdngen made must stand on one of those.
set computed {}
foreach edge [strap_edges] {
  dict set computed [lindex $edge 0] 1
}
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set straps 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal1 || [$box getDY] <= [$box getDX]} continue
      if {![dict exists $computed [$box xMin]]} {
        error "floorplan: a TopMetal1 strap of [$net getName] at x = [expr {[$box xMin] / 1e3}] um is not where strap_edges puts one"
      }
      incr straps
    }
  }
}
puts "floorplan: $straps TopMetal1 straps, each where the row ends assumed"

proc dbu {microns} {
  return [expr {round($microns * 1e3)}]
}

# The stripes repeat up to the core's edge. Any pair above the chosen
# northmost one goes, with its vias, since the taps now come down past it.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set above_pairs 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMin] < [dbu $pair_top]} continue
      set layer [expr {[$box isVia] ? [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getTopLayer] : [$box getTechLayer]}]
      if {$layer eq $top_metal2} {
        odb::dbSBox_destroy $box
        incr above_pairs
      }
    }
  }
}
puts "floorplan: $above_pairs TopMetal2 shapes above the northmost pair removed"

# Supply taps
# Five pairs along the north edge, VDD and VSS taps alternating every tenth
# of the width, each a TopMetal2 run from the edge down onto its strap. A
# VSS tap passes the VDD strap through a gap cut into it, so neither needs a
# via. The gaps lie midway between two VDD taps, where the strap's current
# turns round.
proc northmost_straps {net layer} {
  set found {}
  set top 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box yMax] > $top} {
        set found {}
        set top [$box yMax]
      }
      if {[$box yMax] == $top} {
        lappend found $box
      }
    }
  }
  return $found
}
proc supply_pin {net layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $pin setPlacementStatus FIRM
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_straps [northmost_straps $vdd $top_metal2]
set vdd_bottom [expr {[[lindex $vdd_straps 0] yMin] / 1e3}]
set vdd_top [expr {[[lindex $vdd_straps 0] yMax] / 1e3}]
set vss_top [expr {[[lindex [northmost_straps $vss $top_metal2] 0] yMax] / 1e3}]
set gaps {}
for {set number 0} {$number < $tap_count} {incr number} {
  set vdd_x [snap [expr {$die_width * (4 * $number + 1) / (4.0 * $tap_count)}] $track_pitch]
  set vss_x [snap [expr {$die_width * (4 * $number + 3) / (4.0 * $tap_count)}] $track_pitch]
  supply_pin $vdd $top_metal2 [expr {$vdd_x - $tap_width / 2}] [expr {$vdd_top - 2}] [expr {$vdd_x + $tap_width / 2}] \
    $die_height
  supply_pin $vss $top_metal2 [expr {$vss_x - $tap_width / 2}] [expr {$vss_top - 2}] [expr {$vss_x + $tap_width / 2}] \
    $die_height
  lappend gaps [dbu [expr {$vss_x - $tap_width / 2 - $tap_spacing}]] [dbu [expr {$vss_x + $tap_width / 2 + $tap_spacing}]]
  puts [format "floorplan: VDD tap at x = %.2f um, VSS tap at x = %.2f um" $vdd_x $vss_x]
}

# Cut the gaps into the VDD strap, and drop the vias that fell into them
foreach strap $vdd_straps {
  set wire [$strap getSWire]
  set x [$strap xMin]
  set east [$strap xMax]
  set y0 [$strap yMin]
  set y1 [$strap yMax]
  odb::dbSBox_destroy $strap
  foreach {gap_west gap_east} [concat $gaps $east $east] {
    if {$gap_east <= $x} continue
    if {$gap_west > $x} {
      odb::dbSBox_create $wire $top_metal2 $x $y0 [expr {min($gap_west, $east)}] $y1 STRIPE
    }
    set x $gap_east
    if {$x >= $east} break
  }
}
foreach wire [$vdd getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box yMax] <= [dbu $vdd_bottom]} continue
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    if {[$via getTopLayer] ne $top_metal2} continue
    foreach {gap_west gap_east} $gaps {
      if {[$box xMax] > $gap_west && [$box xMin] < $gap_east} {
        odb::dbSBox_destroy $box
        break
      }
    }
  }
}
check_supplies $supply_nets -floorplanning

write_db $build/2_floorplan.odb
write_stage_report $build/2_floorplan.rpt "ravine_mlr floorplan" $slow_corner $fast_corner
puts [format "synthesized %d cells (%d buffers), %d after buffer removal and scan" \
  [dict get $synthesized cells] [dict get $synthesized buffers] [dict get $scanned cells]]
