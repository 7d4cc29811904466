# Electrical and timing ECO of either level on its routed database, in rounds
#
# Each round is an OpenROAD session of its own that extracts its starting
# database, reads one mode's constraints (OpenSTA holds one set a session),
# measures, and repairs what that mode shows: limits and timing in func,
# hold in shift. A round that changes cells routes them and writes a new
# database, which the next round, of the other mode, extracts again. The
# rounds end once each mode has measured the latest database without a
# change. Top-route-5's single round repaired on its own extraction and
# then found six new slew misses behind its fanout buffers, with no round
# left to size them; it also repaired hold on the func constraints only.
#
# Run without ECO_ROUND, this script leads the rounds; with it, it is one.

source $::env(FLOW_COMMON)/flow.tcl
source $::env(FLOW_COMMON)/routing.tcl
source $::env(FLOW_COMMON)/block_diodes.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
set build $::env(LEVEL_BUILD)
set_thread_count $::env(THREADS)

# Modes and rounds
# A level without SHIFT_SDC is repaired in func only.
set modes [list func]
set mode_sdc [dict create func $::env(SDC)]
if {[info exists ::env(SHIFT_SDC)]} {
  lappend modes shift
  dict set mode_sdc shift $::env(SHIFT_SDC)
}
# Rounds that may repair, a mode; after them a round only measures. The
# rounds end sooner once both modes measure their latest database without
# a change. On top-route-8 three were too few: the third func round's
# routing put antenna diodes on four nets whose drivers already had eight
# loads (four new fanout misses), and the third shift round's hold buffers
# extracted at -0.002 ns, with no repair round left in either mode.
set repair_rounds 5
# Pins within limit_margin percent of a capacitance or slew limit get a
# buffer in a mode's first repair round, actual misses in later ones, so
# that a pin that stays near its limit doesn't make every round repair.
set limit_margin 10
# The buffer is sized by the extracted capacitance of the net that it takes
# over, at the slow corner. On top-route-6 an sg13g2_buf_2 put on a slew
# miss drove 0.93 pF (the scan mode net to sites 2 and 3) at 2.91 ns, and two
# more drove 0.23 and 0.26 pF of fill write data at 1.0 to 1.17 ns against
# the banks' 0.595 ns.
set eco_buffers {0.0 sg13g2_buf_2 0.1 sg13g2_buf_4 0.3 sg13g2_buf_8}
# A hold pin's own buffer, and the setup slack (ns) that it needs
set hold_pin_buffer sg13g2_buf_1
set hold_pin_setup_room 0.5
# repair_design sizes its fanout buffers on estimates. On top-route-5 it
# put sg13g2_buf_1 on 900 um fill write nets, which then extracted at
# 2.05 to 2.20 ns of slew against the banks' 0.595 ns.
set eco_dont_use {sg13g2_buf_1}
# A slew miss at a load pin this far from its net's driver, in um of
# Manhattan distance, gets a buffer of its own beside the pin instead of one
# beside the driver, whose stub leaves the long wire as it was. On
# top-route-6 three rounds of buffers beside the driver left bank 1's
# A_DIN[34], about 700 um of fill write net away, at 0.65 to 0.69 ns
# against 0.595 ns.
set eco_load_distance 200
# Such a buffer helps only where the long wire's slew is one that its own
# input may take. Its input limit is read from the slow corner's Liberty,
# and a far pin whose slew is within limit_margin percent of it, an antenna
# diode's pin, or the input of a buffer that an earlier round put at a far
# pin, goes to its driver instead. On top-route-8 a register bus net of
# 3.7 mm into sites 2 and 3 (1.0 pF behind an sg13g2_buf_4) reached its far
# end at 2.6 to 2.9 ns: three rounds put buffers at its site pins, its
# diodes and those buffers in turn, each over the cells' 2.51 ns, and the
# stage stopped on 8 new misses.

# Guides that the global router marked congested, written again unmarked;
# returns their count
#
# The antenna repair between detailed routing passes reroutes its nets in
# the global router without -allow_congestion, and marks every guide it
# saves as congested where the grid is full. The detailed router then
# refuses the whole next pass (DRT-0352): in the shift round of
# top-route-15, the first pass over 38 rerouted nets ran, and the repair
# after it marked 23 guides. In the ECO's sessions each antenna repair is
# therefore followed by writing those guides again unmarked, with their
# layers, boxes and flags, and the detailed router and the marker reroutes
# judge them, as for the ECO's own incremental route.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}

rename repair_antennas eco_repair_antennas
proc repair_antennas {args} {
  set result [uplevel 1 [list eco_repair_antennas {*}$args]]
  set count [unmark_congested_guides]
  if {$count} {
    stamp "$count congested guides of the antenna repair unmarked"
  }
  return $result
}

proc stamp {text} {
  puts "eco: $text at [clock format [clock seconds] -format %H:%M:%S]"
}

# Parasitics, one SPEF a corner
# Sign-off reads the slow corner with 12% more wire capacitance than the
# nominal extraction and the fast one with 12% less, so the ECO does too.
# A second OpenROAD extracts them. OpenRCX rewrites the wires of its
# session, and the detailed router misreads a rewritten wire that turns
# into an extended point (DRT-1010, or 130,000 markers in its first pass).
proc extract_corners {db prefix} {
  global corners views wire_cap_scale
  set script [list "read_db $db" "extract_parasitics -ext_model_file $views(PLATFORM_DIR)/rcx_patterns.rules"]
  set files {}
  foreach corner $corners {
    set scale [dict get $wire_cap_scale $corner]
    set file ${prefix}_$corner.spef
    file delete $file
    lappend script "adjust_rc -cc_factor $scale -gndc_factor $scale" "write_spef $file"
    dict set files $corner $file
  }
  set script "if {\[catch {\n[join $script \n]\n} message\]} {\n  puts stderr \$message\n  exit 1\n}\n"
  exec openroad -no_init -exit -threads $::env(THREADS) << $script >@ stdout 2>@ stderr
  dict for {corner file} $files {
    if {![file exists $file]} {
      error "the extraction of $db wrote no SPEF for $corner"
    }
  }
  return $files
}

proc read_corner_spefs {files} {
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
}

# Rows of report_check_types as {pin limit value slack corner}, worst first,
# for the pins whose slack is below WITHIN times their limit. Every pin is
# listed, since that margin doesn't follow OpenSTA's order by slack. The
# slack is worked out here, because OpenSTA leaves it blank on a fanout miss.
proc limit_rows {check within {net {}}} {
  global block corners
  set count [expr {[llength [$block getITerms]] + [llength [$block getBTerms]]}]
  set options [list -$check -max_count $count -digits 4 -no_line_splits]
  if {$net ne ""} {
    lappend options -net $net
  }
  set heading [string map {_ " "} $check]
  set rows {}
  foreach corner $corners {
    utl::redirectStringBegin
    set failed [catch {report_check_types {*}$options -scenes $corner} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
      error $message
    }
    if {![regexp -line "^$heading\$" $text]} {
      error "report_check_types -$check printed no $heading section at $corner"
    }
    foreach line [split $text "\n"] {
      if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit|^-+$} $line]} continue
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)?\s*\((MET|VIOLATED)\)$} $line -> pin limit value]} {
        error "report_check_types -$check: unparsed line '$line'"
      }
      set slack [expr {$limit - $value}]
      if {$slack < $within * $limit} {
        lappend rows [list $pin $limit $value $slack $corner]
      }
    }
  }
  return [lsort -real -index 3 $rows]
}

# Pins over a slew, capacitance or fanout limit at any corner
proc limit_misses {} {
  set pins {}
  foreach check {max_slew max_capacitance max_fanout} {
    foreach row [limit_rows $check 0] {
      lappend pins "[lindex $row 0] ($check)"
    }
  }
  return [lsort -unique $pins]
}

proc round_file {round suffix} {
  global build
  return $build/5_3_eco_round$round$suffix
}

# Nets named in a router marker report, as the report writes them: the
# database keeps the escapes of a flattened bus bit (bank_data\[62\])
proc marker_nets {drc_report} {
  set file [open $drc_report]
  set text [read $file]
  close $file
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# Markers that the router's own passes leave
# The router repairs a marker only inside its tiles, and top-route-6 kept 13
# shorts and spacing markers on four fill write nets and two repeater nets
# over bank 0 through four calls. Their signal nets lose their wires and
# are routed again on their guides; supply and trunk nets keep theirs.
proc reroute_marker_nets {round markers} {
  set block [ord::get_db_block]
  for {set pass 1} {$markers > 0 && $pass <= 2} {incr pass} {
    set ripped {}
    foreach name [marker_nets [round_file $round _drc.rpt]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\[ [ \\] ]} $name]]
      }
      if {$net eq "NULL"} {
        error "the marker report names net $name, which the database does not hold"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend ripped $name
      }
    }
    if {![llength $ripped]} break
    stamp "$markers markers: [llength $ripped] nets routed again ([join $ripped {, }])"
    set markers [route_with_antennas [round_file $round _drc.rpt] [round_file $round _antennas.rpt]]
  }
  return $markers
}

# Cells that the repair added or resized since MASTERS was taken
proc changed_cells {masters} {
  set changed {}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $masters $name]} {
      lappend changed $inst
      continue
    }
    dict set kept $name 1
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set removed {}
  foreach name [dict keys $masters] {
    if {![dict exists $kept $name]} {
      lappend removed $name
    }
  }
  if {[llength $removed]} {
    error "the repair removed [llength $removed] cells, such as [lrange $removed 0 4]"
  }
  return $changed
}

# Pin positions in um, at the centre of the pin's box
proc pin_center_um {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {[$box xCenter] / 1e3}] [expr {[$box yCenter] / 1e3}]]
}

# max_transition of an input pin of a Liberty cell, from the library file
# that defines the cell
proc lib_pin_max_transition {files cell pin} {
  foreach path $files {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {
      set start [string first "cell ($cell)" $text]
    }
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [string map [list PIN $pin] {pin \("?PIN"?\) \{[^\}]*?max_transition : ([0-9.]+)}]
    if {[regexp $pattern $body -> limit]} {
      return $limit
    }
    if {[regexp {default_max_transition : ([0-9.]+)} $text -> limit]} {
      return $limit
    }
    error "$path defines $cell with no max_transition for pin $pin"
  }
  error "no Liberty file of [join $files {, }] defines cell $cell"
}

proc pin_distance_um {from to} {
  lassign [pin_center_um $from] x0 y0
  lassign [pin_center_um $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Legal placement of the changed cells only
# Buffers at a block's pins can land on the block, so the legalizer gets
# the reach that it has after global-route repair. Hold repair legalizes
# with the default reach, so repair_design's repeaters are placed first.
proc place_changed {masters {free {}}} {
  set changed [concat [changed_cells $masters] $free]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Setup repair that holds a net whose stored global route misses pins
# repair_timing rebuilds the tree of a net that it changes from the global
# route that the database keeps, and stops the session (RSZ-0074) where that
# route reaches only some of the net's pins: in top-route-23's fifth round,
# a core reset branch whose three loads a setup repair of round 3 had added
# 560 um from the driver. Such a net is held (dont touch) and the repair
# runs again, up to ten times; the nets are freed afterwards. Returns them.
proc repair_setup_holding_unrouted {args} {
  set block [ord::get_db_block]
  set held {}
  for {set attempt 0} {$attempt <= 10} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {repair_timing -setup {*}$args} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} break
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $log -> name]} {
      error $message
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $held} {
      error $message
    }
    stamp "setup repair stopped on net $name (RSZ-0074): held and repaired again"
    $net setDoNotTouch 1
    lappend held $name
  }
  if {$failed} {
    error $message
  }
  foreach name $held {
    [$block findNet $name] setDoNotTouch 0
  }
  return $held
}

# ----------------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------------
proc eco_round {round mode start repair} {
  global build corners mode_sdc slow_corner fast_corner design wire_cap_scale
  global min_routing_layer max_routing_layer clock_trunk_layers layer_adjustments
  global limit_margin eco_buffers eco_dont_use eco_load_distance
  global setup_margin hold_margin hold_buffer_percent fill_cells supply_nets block views hold_pin_buffer hold_pin_setup_room
  global antenna_cell

  stamp "round $round ($mode) from [file tail $start]"
  open_stage $start $corners
  set block [ord::get_db_block]
  set spefs [extract_corners $start [round_file $round _in]]
  stamp "extracted"

  # Incremental global routing
  # Nets that the repair changes are routed again globally at the round's
  # end. Their parasitics meanwhile come from placement (Steiner trees),
  # and the extraction read on top holds for every other net. Global route
  # estimates are not used: the guides that a routed database keeps need
  # not reach every pin (a diode added after detailed routing, a resized
  # cell's moved pin), and site-route-7's second round stopped in
  # repair_design on such a net (RSZ-0074, net _02622_, 1 of 2 pins found).
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_trunk_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  read_corner_spefs $spefs

  # The extraction names the repair diodes as the database does, so they
  # are renumbered only once it is read
  renumber_repair_diodes
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Constraints as the report stage reads them
  # The scan enable stays held off in func. Left free, its net would count
  # an antenna diode as a ninth load, which is no fanout miss. The macros'
  # clock pins get no extra hold uncertainty, since the clock is routed and
  # extracted.
  set ::clock_tree_built 1
  read_constraints [dict get $mode_sdc $mode]
  stamp "constraints of $mode read"

  # Opens show as drivers whose extracted network misses some of their loads
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set file [open [round_file $round _annotation.rpt] w]
  puts -nonewline $file $annotation
  close $file
  if {![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> open_drivers]} {
    error "report_parasitic_annotation printed no count of partially annotated drivers"
  }

  # Measurement
  set slacks {}
  foreach corner [list $slow_corner $fast_corner] {
    foreach side {max min} {
      lappend slacks [list $corner $side [slack_ns $corner $side] [tns_ns $corner $side]]
    }
  }
  set misses {}
  if {$mode eq "func"} {
    set misses [limit_misses]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [round_file $round _electrical.rpt]
  }
  write_stage_report [round_file $round .rpt] "$design ECO round $round, $mode, extracted [file tail $start]" \
    $slow_corner $fast_corner
  report_checks -path_delay min -corner $fast_corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [round_file $round _hold.rpt]
  stamp "measured: [llength $misses] limit misses"

  # Repair
  set targets {}
  set load_targets {}
  set split_nets {}
  set skipped {}
  set timing_repairs {}
  set changed {}
  set rerouted {}
  set markers 0
  set block_diodes_added 0
  set block_diodes_moved 0
  set block_diodes_removed 0
  set moved_diodes {}
  set unplaced_diodes {}
  set diode_left_nets {}
  if {$repair} {
    if {$mode eq "func"} {
      set within [expr {$repair == 1 ? $limit_margin / 100.0 : 0.0}]
      set load_buffer_limit [lib_pin_max_transition $views(SLOW_LIB_FILES) [lindex $eco_buffers 1] A]
      foreach check {max_capacitance max_slew} {
        foreach row [limit_rows $check $within] {
          lassign $row name limit value slack corner
          set net [get_nets -of_objects [sta::find_pin $name]]
          set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
          if {[llength $drivers] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            dict set skipped $name $check
            continue
          }
          set driver [get_full_name $drivers]
          set distance [pin_distance_um $drivers [sta::find_pin $name]]
          # A far load pin that a buffer of its own can serve
          set db_pin [sta::sta_to_db_pin [sta::find_pin $name]]
          set own_buffer 0
          if {$check eq "max_slew" && $name ne $driver && $distance > $eco_load_distance
              && $db_pin ne "NULL" && $db_pin ne ""} {
            set load_inst [$db_pin getInst]
            set own_buffer [expr {$value < (1.0 - $limit_margin / 100.0) * $load_buffer_limit
              && [[$load_inst getMaster] getType] ne "CORE_ANTENNACELL"
              && ![string match eco_load_buffer* [$load_inst getName]]}]
          }
          if {$own_buffer} {
            if {![dict exists $load_targets $name]} {
              dict set load_targets $name [list $check $value $limit $corner $distance]
            }
            continue
          }
          if {![dict exists $targets $driver]
              || ($check eq "max_capacitance" && $value > [lindex [dict get $targets $driver] 2])} {
            dict set targets $driver [list $check $name $value $limit $corner]
          }
        }
      }
      # Buffers next to drivers
      # Each target pin gets a buffer beside its net's driver, which then
      # drives only a short stub. The pins are picked on the extraction,
      # because repair_design works from estimates, which put a 295 um
      # macro net at 57 fF where it extracts at 66. check_placement sets up
      # the legalizer that insert_buffer calls, which crashed (SIGFPE in
      # pointOffMacro) after remove_fillers without it.
      check_placement -verbose
      set_dont_use [get_lib_cells [lmap cell $eco_dont_use {string cat */ $cell}]]
      dict for {driver target} $targets {
        set pin [sta::find_pin $driver]
        set load [expr {[[get_nets -of_objects $pin] capacitance [sta::find_scene $slow_corner] max] * 1e12}]
        foreach {from buffer} $eco_buffers {
          if {$load >= $from} {
            set cell $buffer
          }
        }
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location [pin_center_um $pin] \
          -buffer_name eco_buffer -net_name eco_net
      }
      # Buffers next to far loads
      # The buffer drives only the pin's own stub, so the smallest allowed
      # buffer serves; the legalizer moves it off a block's edge.
      dict for {name target} $load_targets {
        set pin [sta::find_pin $name]
        insert_buffer -buffer_cell [lindex $eco_buffers 1] -load_pins [list $pin] -location [pin_center_um $pin] \
          -buffer_name eco_load_buffer -net_name eco_load_net
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1 || [pin_distance_um $driver $pin] > $eco_load_distance} {
          error "the buffer put at load pin $name does not drive it from beside it"
        }
      }
      # Fanout misses that antenna diodes make
      # A diode counts as a load, so a net that fanout repair left at the
      # limit goes one over once an antenna repair puts a diode on it.
      # repair_design then moves all its other loads behind one more
      # buffer, whose net takes the next diode: in top-route-16's first
      # ECO, fanout14829 to fanout14843 on csr_address[1], one buffer a
      # round until the rounds ran out. The cell loads of such a net are
      # split instead: the farther half from the driver goes behind a
      # buffer at their centre, so that either net stays under the limit
      # with a diode of its own.
      foreach row [limit_rows max_fanout 0] {
        lassign $row name limit value
        set net [get_nets -of_objects [sta::find_pin $name]]
        # A row a corner
        if {[dict exists $split_nets $name] || [llength [get_ports -quiet -of_objects $net]]} {
          continue
        }
        set diodes 0
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
          if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
          } else {
            lappend loads [list [pin_distance_um [sta::find_pin $name] $pin] $pin]
          }
        }
        if {$diodes == 0 || $value - $diodes > $limit || [llength $loads] < 2} {
          continue
        }
        set far [lmap load [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {([llength $loads] + 1) / 2 - 1}]] {
          lindex $load 1
        }]
        set x 0.0
        set y 0.0
        foreach pin $far {
          lassign [pin_center_um $pin] px py
          set x [expr {$x + $px / [llength $far]}]
          set y [expr {$y + $py / [llength $far]}]
        }
        insert_buffer -buffer_cell [lindex $eco_buffers 3] -load_pins $far -location [list $x $y] \
          -buffer_name eco_split_buffer -net_name eco_split_net
        dict set split_nets $name [list [llength $loads] $diodes [llength $far]]
      }
      if {[llength $misses] || [dict size $targets] || [dict size $load_targets]} {
        repair_design -cap_margin $limit_margin -slew_margin $limit_margin
        place_changed $masters
      }
      # Timing residuals
      # Setup and hold are repaired only where they miss. Setup repair may
      # only size and buffer, so that every net whose pins change belongs
      # to a changed cell and is routed again.
      if {min([slack_ns $slow_corner max], [slack_ns $fast_corner max]) < 0} {
        set held [repair_setup_holding_unrouted -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
          -skip_buffer_removal]
        lappend timing_repairs setup
        foreach net $held {
          lappend timing_repairs "net $net held (its stored global route misses some of its pins)"
        }
      }
    }
    # Hold in either mode. In shift the reset synchronizers are bypassed and
    # the scan ports reach flip-flops of both clocks, so paths from the
    # reset pins into the AXI domain take the divider's 0.4 ns lag as hold
    # (top-route-5: -0.156 ns from s_axi_aresetn once extracted, after the
    # shift hold stage had left +0.030 ns on the estimate).
    if {min([slack_ns $slow_corner min], [slack_ns $fast_corner min]) < 0} {
      # Misses of the extraction, taken before repair_timing estimates again
      set hold_misses {}
      foreach corner [list $fast_corner $slow_corner] {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
          set pin [get_property $path endpoint]
          if {[get_property $pin direction] eq "input"} {
            dict set hold_misses [get_full_name $pin] 1
          }
        }
      }
      set cells_before [llength [$block getInsts]]
      repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
      lappend timing_repairs hold
      # On its own estimate repair_timing can find nothing to do at a pin
      # that the extraction has a few picoseconds short (top-route-22:
      # -0.004 ns, no buffer added). Such a pin gets a buffer of its own
      # ahead of it when its setup has room for one.
      if {[llength [$block getInsts]] == $cells_before} {
        dict for {name unused} $hold_misses {
          set pin [sta::find_pin $name]
          set paths [find_timing_paths -to $pin -path_delay max -corner $slow_corner]
          if {[llength $paths] && [get_property [lindex $paths 0] slack] > $hold_pin_setup_room} {
            insert_buffer -buffer_cell $hold_pin_buffer -load_pins [list $pin] -location [pin_center_um $pin] \
              -buffer_name eco_hold_buffer -net_name eco_hold_net
            lappend timing_repairs "hold buffer at $name"
          }
        }
      }
    }
    # A buffer put at a block's pin or at a gate that a site drives leaves
    # the pin's diode on the net before it: that diode moves onto the pin's
    # net, or the pin gets a new one.
    lassign [add_block_diodes $antenna_cell 1] added_diodes moved_diodes diode_left_nets removed_diodes made_way
    set block_diodes_added [llength $added_diodes]
    set block_diodes_moved [llength $moved_diodes]
    set block_diodes_removed [llength $removed_diodes]
    foreach name $removed_diodes {
      dict unset masters $name
    }
    # Moved diodes that found no free site within reach are legalized
    set unplaced_diodes [lmap diode $moved_diodes {
      expr {[$diode getPlacementStatus] eq "PLACED" ? $diode : [continue]}
    }]
    # Cells that made way for a diode are routed again with it
    lappend moved_diodes {*}$made_way
    stamp "repaired: [dict size $targets] buffered drivers, [dict size $load_targets] buffered loads, [dict size $split_nets] split nets, $block_diodes_added block pin diodes added, $block_diodes_moved moved and $block_diodes_removed removed, [join $timing_repairs {, }]"

    set changed [changed_cells $masters]
  }

  set lines {}
  foreach figure $slacks {
    lassign $figure corner side wns tns
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines [list "$label ($corner)" [format "%.3f ns, TNS %.3f ns" $wns $tns]]
  }
  if {$mode eq "func"} {
    lappend lines [list "limit misses" [llength $misses]]
    foreach pin [lrange $misses 0 9] {
      lappend lines [list "over a limit" $pin]
    }
  }
  lappend lines [list "drivers with open loads" $open_drivers]
  dict for {name target} $load_targets {
    lassign $target check value limit corner distance
    lappend lines [list "load buffered" [format "%s (slew %.3f ns against %.3f ns at %s, %.0f um from its driver)" \
      $name $value $limit $corner $distance]]
  }
  dict for {name split} $split_nets {
    lassign $split loads diodes moved
    lappend lines [list "net split" "$name ($loads loads and $diodes antenna diodes, $moved loads moved behind a buffer)"]
  }
  if {$block_diodes_added || $block_diodes_moved || $block_diodes_removed} {
    lappend lines [list "block pin diodes" "$block_diodes_added added, $block_diodes_moved moved and $block_diodes_removed removed where a buffer took a block's pin from its diode"]
  }
  dict for {name check} $skipped {
    lappend lines [list "left unbuffered" "$name ([string map {max_ ""} $check]), a clock net or one without a single driver"]
  }

  if {[llength $changed] || [llength $moved_diodes] || $block_diodes_removed} {
    place_changed $masters $unplaced_diodes
    release_block_diodes

    # Wires of the changed nets
    # The clock trunk keeps the wires of the routing stage, where it was
    # routed alone, and the router holds it fixed here too. A trunk net
    # whose pins the repair changed could only be routed with every other
    # net, so it stops the stage.
    foreach inst [concat $changed $moved_diodes] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $rerouted} {
          lappend rerouted $net
        }
      }
    }
    foreach net $diode_left_nets {
      if {$net ni $rerouted} {
        lappend rerouted $net
      }
    }
    foreach net $rerouted {
      if {[$net getNonDefaultRule] ne "NULL"} {
        error "the repair changed trunk net [$net getName]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # The rerouted nets may find their global cells full where the routed
    # wires around them leave no room in the grid's count, as in the top's
    # second round after release 1.3's rebuild: four hold buffers on scan
    # paths below bank 0 stopped the stage (GRT-0116), while the detailed
    # router had just cleared every marker of 383 rerouted nets there. The
    # detailed router and its marker reroutes below judge the result.
    global_route -end_incremental -allow_congestion -congestion_report_file [round_file $round _congestion.rpt]

    # Fill, then detailed routing
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    stamp "routing [llength $rerouted] nets"
    set markers [route_with_antennas [round_file $round _drc.rpt] [round_file $round _antennas.rpt]]
    set markers [reroute_marker_nets $round $markers]
    write_db [round_file $round .odb]
    write_def [round_file $round .def]
    check_supplies $supply_nets

    foreach inst $changed {
      lassign [$inst getLocation] x y
      set what [expr {[dict exists $masters [$inst getName]] ? "resized from [dict get $masters [$inst getName]]" : "added"}]
      lappend lines [list "cell changed" [format "%s (%s), %s, at (%.2f, %.2f) um" [$inst getName] \
        [[$inst getMaster] getName] $what [expr {$x / 1e3}] [expr {$y / 1e3}]]]
    }
    lappend lines [list "timing repair" [expr {[llength $timing_repairs] ? [join $timing_repairs {, }] : "none needed"}]]
    lappend lines [list "ECO changes" "round $round ($mode): [dict size $targets] drivers buffered, [dict size $load_targets] loads buffered, [llength $changed] cells added or resized, [llength $rerouted] nets rerouted, $markers router DRC markers"]
  } else {
    lappend lines [list "changes" [expr {$repair ? "none needed" : "none, this round only measures"}]]
  }

  # The round's result, for the leading session
  set out [open [round_file $round .result] w]
  set touched [expr {[llength $changed] + [llength $moved_diodes] + $block_diodes_removed}]
  puts $out [list set result [dict create mode $mode start $start changed $touched \
    db [expr {$touched ? [round_file $round .odb] : $start}] \
    markers $markers open_drivers $open_drivers misses $misses slacks $slacks lines $lines]]
  close $out
  stamp "round $round done"
}

# ----------------------------------------------------------------------------
# The leading session
# ----------------------------------------------------------------------------
proc append_lines {file lines} {
  set out [open $file a]
  foreach line $lines {
    puts $out [format "%-28s %s" {*}$line]
  }
  close $out
}

proc lead_rounds {} {
  global build modes repair_rounds design wire_cap_scale
  # The ECO's database appears only once the ECO has passed
  file delete $build/eco.odb $build/eco.def $build/5_3_eco.rpt
  file delete {*}[glob -nocomplain $build/5_3_eco_round*]
  set file [open $build/5_2_route.rpt]
  set route_report [read $file]
  close $file
  if {![regexp -line {^router DRC markers\s+(\d+)$} $route_report -> route_markers]} {
    error "$build/5_2_route.rpt gives no count of router DRC markers"
  }
  # A run may leave the repair out (ECO_REPAIR=0): one measuring round a
  # mode, and the routed database passes through with its misses, which
  # the report lists for sign-off.
  set repair_allowed [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]

  set start $build/final.odb
  set def $build/final.def
  set repairs [dict create]
  set first [dict create]
  set last [dict create]
  set quiet {}
  set round 0
  set limit [expr {[llength $modes] * ($repair_rounds + 1) + 1}]
  while {[llength $quiet] < [llength $modes]} {
    incr round
    if {$round > $limit} {
      error "the ECO did not settle in [expr {$round - 1}] rounds"
    }
    set mode [lindex $modes [expr {($round - 1) % [llength $modes]}]]
    if {$mode in $quiet} continue
    dict incr repairs $mode 0
    set repair 0
    if {$repair_allowed && [dict get $repairs $mode] < $repair_rounds} {
      set repair [expr {[dict get $repairs $mode] + 1}]
    }
    set ::env(ECO_ROUND) $round
    set ::env(ECO_MODE) $mode
    set ::env(ECO_START) $start
    set ::env(ECO_REPAIR_ROUND) $repair
    exec openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
    set result {}
    source [round_file $round .result]
    if {![dict exists $first $mode]} {
      dict set first $mode $result
    }
    dict set last $mode $result
    if {[dict get $result open_drivers]} {
      error "round $round: [dict get $result open_drivers] drivers with open loads, see [round_file $round _annotation.rpt]"
    }
    if {[dict get $result changed]} {
      if {[dict get $result markers] > $route_markers} {
        error "round $round: [dict get $result markers] router DRC markers against $route_markers before, see [round_file $round _drc.rpt]"
      }
      dict incr repairs $mode
      set start [dict get $result db]
      set def [round_file $round .def]
      set quiet {}
    } else {
      lappend quiet $mode
    }
  }

  # Report: the last func round's stage report, which measured the final
  # database, the figures before the change, and each round's lines
  set final_round $round
  foreach candidate [lsort -integer -decreasing [lmap file [glob [round_file * .result]] {
      regexp {round(\d+)\.result$} $file -> number; set number}]] {
    set result {}
    source [round_file $candidate .result]
    if {[dict get $result mode] eq "func" && ![dict get $result changed]} {
      set final_round $candidate
      break
    }
  }
  set file [open [round_file $final_round .rpt]]
  set text [split [string trimright [read $file]] "\n"]
  close $file
  set out [open $build/5_3_eco.rpt w]
  puts $out "$design ECO, final database measured in round $final_round, wire capacitance scaled by $wire_cap_scale"
  puts $out [join [lrange $text 1 end] "\n"]
  close $out
  set lines {}
  foreach figure [dict get $first func slacks] {
    lassign $figure corner side wns tns
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines [list "$label WNS ($corner) before" [format "%.3f ns, TNS %.3f ns" $wns $tns]]
  }
  lappend lines [list "limit misses" "[llength [dict get $first func misses]] before, [llength [dict get $last func misses]] after"]
  set changes 0
  for {set number 1} {$number <= $round} {incr number} {
    if {![file exists [round_file $number .result]]} continue
    set result {}
    source [round_file $number .result]
    incr changes [dict get $result changed]
    foreach line [dict get $result lines] {
      lappend lines [list "round $number [dict get $result mode] [lindex $line 0]" [lindex $line 1]]
    }
  }
  lappend lines [list "ECO rounds" "$round, [llength $modes] mode(s): [join $modes {, }]"]
  lappend lines [list "ECO cells changed" $changes]
  lappend lines [list "ECO router DRC markers" "[dict get $last func markers] in the last routed round, $route_markers before"]
  append_lines $build/5_3_eco.rpt $lines
  puts [exec cat $build/5_3_eco.rpt]

  # What the ECO broke
  # Misses that the routed database already had are left to sign-off and
  # stand in the report, but the ECO may add none.
  set broken {}
  if {$repair_allowed} {
    set new_misses {}
    foreach pin [dict get $last func misses] {
      if {$pin ni [dict get $first func misses]} {
        lappend new_misses $pin
      }
    }
    if {[llength $new_misses]} {
      lappend broken "[llength $new_misses] new pins over a limit, such as [lrange $new_misses 0 4]"
    }
    foreach mode $modes {
      foreach before [dict get $first $mode slacks] after [dict get $last $mode slacks] {
        lassign $before corner side wns
        set label [expr {$side eq "max" ? "setup" : "hold"}]
        if {$wns >= 0 && [lindex $after 2] < 0} {
          lappend broken [format "%s %s at %s by %.3f ns" $mode $label $corner [lindex $after 2]]
        }
      }
    }
  }
  if {[llength $broken]} {
    error "after the ECO: [join $broken {, }]"
  }

  # The ECO's database
  file copy -force $start $build/eco.odb
  file copy -force $def $build/eco.def
}

if {[info exists ::env(ECO_ROUND)]} {
  eco_round $::env(ECO_ROUND) $::env(ECO_MODE) $::env(ECO_START) $::env(ECO_REPAIR_ROUND)
} else {
  lead_rounds
}
