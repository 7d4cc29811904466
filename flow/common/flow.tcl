# Procedures shared by the Tcl stages of both levels

# Clear arcs
# The SDCs time reset assertion through the flip-flops' clear arcs. The
# repair stages leave those arcs out unless the level's settings or the
# stage's CLEAR_ARCS=1 turn them on: with them, repair at global route
# stopped the top's router (GRT-0229, an edge usage of 65535). Views leave
# them out at every level (views.tcl); reports and sign-off keep them.
set ::flow_clear_arcs_off 1
if {[info exists ::env(CLEAR_ARCS)] && $::env(CLEAR_ARCS)} {
  set ::flow_clear_arcs_off 0
}

# Views of the level, as synthesis listed them from its config.mk
proc read_views {views_file} {
  global views
  source $views_file
}

proc read_lefs {} {
  global views
  read_lef $views(TECH_LEF)
  read_lef $views(SC_LEF)
  foreach file $views(ADDITIONAL_LEFS) {
    read_lef $file
  }
}

# One timing corner a name, each with its own Liberty files. A stage built
# against its partitions' budgets gets BUDGET_VIEWS, pairs of a timing view
# and the budget view that it reads in its place (budget_view.tcl). A view
# carries one side of each output, so a corner whose hold is judged against
# the outputs' early budgets as well as its setup against their late ones
# gets a second view for its early delays: BUDGET_EARLY_VIEWS pairs the
# timing view with it, read as the corner's -min library while the other
# gives the -max delays.
proc read_libraries {corners} {
  global views
  set replaced [expr {[info exists ::env(BUDGET_VIEWS)] ? $::env(BUDGET_VIEWS) : {}}]
  set early [expr {[info exists ::env(BUDGET_EARLY_VIEWS)] ? $::env(BUDGET_EARLY_VIEWS) : {}}]
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $views([string toupper $corner]_LIB_FILES) {
      set early_file [expr {[dict exists $early $file] ? [dict get $early $file] : {}}]
      if {[dict exists $replaced $file]} {
        set file [dict get $replaced $file]
        puts "flow: budget view $file"
      }
      if {$early_file eq {}} {
        read_liberty -corner $corner $file
      } else {
        puts "flow: early budget view $early_file"
        read_liberty -corner $corner -max $file
        read_liberty -corner $corner -min $early_file
      }
    }
  }
}

proc open_stage {db corners} {
  global views
  read_db $db
  read_libraries $corners
  set_wire_parasitics $corners
  set_dont_use $views(DONT_USE_CELLS)
  # Sites kept free beside the level's larger repeaters at each
  # legalisation of the stages that start from the databases that its
  # settings name (padded_repeaters: sites, masters, databases)
  if {[info exists ::padded_repeaters]} {
    lassign $::padded_repeaters sites masters databases
    if {[file tail $db] in $databases} {
      set_placement_padding -masters $masters -left $sites -right $sites
    }
  }
}

# Wire parasitics of the estimates
# Sign-off scales the extracted wire capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one. A level with its own layer_rc (ohm/um and
# fF/um at nominal, ohm a cut for vias) replaces the platform's figures,
# with the same scaling a corner.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
proc set_wire_parasitics {corners} {
  global views layer_rc signal_wire_rc wire_cap_scale
  source $views(PLATFORM_DIR)/setRC.tcl
  if {![info exists layer_rc]} {
    return
  }
  foreach corner $corners {
    set scale [dict get $wire_cap_scale $corner]
    dict for {layer figures} $layer_rc {
      lassign $figures resistance capacitance
      if {$capacitance eq ""} {
        set_layer_rc -via $layer -resistance [expr {$resistance / 1e3}] -corner $corner
      } else {
        set_layer_rc -layer $layer -resistance [expr {$resistance / 1e3}] \
          -capacitance [expr {$capacitance * $scale / 1e3}] -corner $corner
      }
    }
    lassign $signal_wire_rc resistance capacitance
    foreach kind {-signal -clock} {
      set_wire_rc $kind -resistance [expr {$resistance / 1e3}] -capacitance [expr {$capacitance * $scale / 1e3}] \
        -corner $corner
    }
  }
}

# An SDC must name only what exists, so a warning that a name matched nothing fails the stage
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 [list read_sdc $sdc]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $log]
  if {$unmatched} {
    error "$sdc: $unmatched constraint(s) match nothing"
  }
}

# Unconstrained endpoints, inputs without a delay, unclocked registers and loops.
# Unconnected input pins named in may_float (scan pins before the chains are
# stitched) are counted apart, since no path can reach them yet.
proc check_constrained {{may_float {}} {unstitched_ports {}}} {
  with_output_to_variable problems {
    check_setup -verbose -no_input_delay -multiple_clock -no_clock -loops -generated_clocks
  }
  with_output_to_variable outputs { check_setup -verbose -no_output_delay }
  foreach line [lrange [split [string trim $outputs] "\n"] 1 end] {
    set name [string trim $line]
    if {![port_matches $name $unstitched_ports]} {
      append problems "output without delay $name\n"
    }
  }
  with_output_to_variable endpoints { check_setup -verbose -unconstrained_endpoints }
  set floating 0
  foreach line [lrange [split [string trim $endpoints] "\n"] 1 end] {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] in $may_float} {
      incr floating
    } elseif {[port_matches $name $unstitched_ports]} {
      incr floating
    } else {
      append problems "unconstrained endpoint $name\n"
    }
  }
  if {$floating} {
    puts "check_setup: $floating unconnected [join [concat $may_float $unstitched_ports] {, }] pins are left out"
  }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "the constraints leave paths untimed"
  }
  puts "check_setup: clean"
}

proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Hold uncertainty of the macros' clock pins, raised for repair sessions only.
# A pin's uncertainty replaces that of its clock, so the value is the whole.
proc guard_macro_hold {uncertainty} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[info exists ::site_master] && [$master getName] eq $::site_master} continue
    if {[$master isBlock]} {
      set_clock_uncertainty -hold $uncertainty $pin
      incr count
    }
  }
  puts "hold uncertainty of $uncertainty ns on $count macro clock pins"
}

# Electrical repair with the test controls free
# repair_design leaves a net under case analysis alone, which left the scan
# mode net across the top with slews of 4 to 5 ns. The ports' case analysis
# is lifted for the repair and set again after it.
proc repair_design_all {held_ports args} {
  set ports [get_ports $held_ports]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

# Tie sharing
# Ties are split one a pin at the floorplan, so that global placement puts
# each beside its load. Here the nearest loads of one polarity are gathered,
# up to max_fanout within radius (um, Manhattan) of a seed load, onto the
# seed's tie; the other ties go. Loads are visited by row, so a run repeats.
proc share_ties {tie_cells max_fanout radius} {
  set block [ord::get_db_block]
  set reach [expr {round($radius * [$block getDbUnitsPerMicron])}]
  set total_before 0
  set total_after 0
  foreach tie $tie_cells {
    lassign $tie cell port

    # Ties with one instance pin as their only load
    set loads {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $cell} continue
      incr total_before
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1} continue
      lassign [[lindex $sinks 0] getAvgXY] found x y
      if {!$found} {
        lassign [[[lindex $sinks 0] getInst] getLocation] x y
      }
      lappend loads [list $y $x $inst [lindex $sinks 0] $net]
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

    # Buckets of one reach square
    array unset bucket
    set index 0
    foreach load $loads {
      lassign $load y x
      lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) $index
      incr index
    }

    # Seeds by row, members nearest first
    array unset taken
    set removed 0
    set index 0
    foreach load $loads {
      if {[info exists taken($index)]} {
        incr index
        continue
      }
      set taken($index) 1
      lassign $load y x seed_inst seed_iterm seed_net
      set bx [expr {$x / $reach}]
      set by [expr {$y / $reach}]
      set near {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$bx + $dx}],[expr {$by + $dy}]
          if {![info exists bucket($key)]} continue
          foreach other $bucket($key) {
            if {[info exists taken($other)]} continue
            lassign [lindex $loads $other] other_y other_x
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance <= $reach} {
              lappend near [list $distance $other]
            }
          }
        }
      }
      foreach pick [lrange [lsort -integer -index 0 [lsort -integer -index 1 $near]] 0 [expr {$max_fanout - 2}]] {
        set other [lindex $pick 1]
        set taken($other) 1
        lassign [lindex $loads $other] - - other_inst other_iterm other_net
        set load [[$other_iterm getInst] getName]
        set pin [[sta::find_instance $load] find_pin [[$other_iterm getMTerm] getName]]
        sta::disconnect_pin_cmd $pin
        connect_pin [sta::find_net [$seed_net getName]] $pin
        delete_instance [sta::find_instance [$other_inst getName]]
        delete_net [sta::find_net [$other_net getName]]
        incr removed
      }
      incr index
    }
    set kept [expr {[llength $loads] - $removed}]
    puts "share_ties: $cell [llength $loads] single-load ties, $kept kept, $removed removed"
  }
  foreach inst [$block getInsts] {
    foreach tie $tie_cells {
      if {[[$inst getMaster] getName] eq [lindex $tie 0]} {
        incr total_after
      }
    }
  }
  puts "share_ties: $total_before tie cells before, $total_after after"
}

# Every supply pin on a net of its kind, and each supply net's shapes joined together
proc check_supplies {nets args} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on a supply net of their kind, such as [lrange $loose 0 4]"
  }
  foreach net $nets {
    check_power_grid -net $net {*}$args
  }
}

# Sums for the stage report: cells and their area, flip-flops, macros
proc cell_summary {} {
  set summary [dict create cells 0 buffers 0 inverters 0 area 0.0 macros 0 macro_area 0.0 fill_area 0.0]
  set flops 0
  foreach register [all_registers -cells -edge_triggered] {
    if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
      incr flops
    }
  }
  dict set summary flops $flops
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr summary macros
      dict set summary macro_area [expr {[dict get $summary macro_area] + $area}]
      continue
    }
    if {[$master isFiller] || [string match *decap* [$master getName]]} {
      dict set summary fill_area [expr {[dict get $summary fill_area] + $area}]
      continue
    }
    dict incr summary cells
    dict set summary area [expr {[dict get $summary area] + $area}]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
      continue
    }
    if {[get_property $cell is_buffer]} {
      dict incr summary buffers
    }
    if {[get_property $cell is_inverter]} {
      dict incr summary inverters
    }
  }
  return $summary
}

# Utilization as the specification defines it: cells (no fill or decap) and macros over the core
proc utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set summary [cell_summary]
  return [expr {([dict get $summary area] + [dict get $summary macro_area]) / $core_area}]
}

proc slack_ns {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc tns_ns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# A short report of the stage: sizes, utilization and, once cells are placed, slack
proc write_stage_report {file title slow fast {timing 1}} {
  set summary [cell_summary]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set out [open $file w]
  puts $out "$title"
  puts $out [format "%-28s %d (%d buffers, %d inverters)" cells [dict get $summary cells] [dict get $summary buffers] [dict get $summary inverters]]
  puts $out [format "%-28s %d" flip-flops [dict get $summary flops]]
  puts $out [format "%-28s %.0f um2" "cell area" [dict get $summary area]]
  puts $out [format "%-28s %d, %.0f um2" macros [dict get $summary macros] [dict get $summary macro_area]]
  if {[$die dx] > 0} {
    puts $out [format "%-28s %.2f x %.2f um" die [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}]]
    puts $out [format "%-28s %.2f x %.2f um" core [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
    puts $out [format "%-28s %.1f %%" utilization [expr {100.0 * [utilization]}]]
  }
  if {$timing} {
    foreach corner [list $slow $fast] {
      puts $out [format "%-28s %.3f ns, TNS %.3f ns" "setup WNS ($corner)" [slack_ns $corner max] [tns_ns $corner max]]
    }
    foreach corner [list $fast $slow] {
      puts $out [format "%-28s %.3f ns, TNS %.3f ns" "hold WNS ($corner)" [slack_ns $corner min] [tns_ns $corner min]]
    }
  }
  close $out
  puts [exec cat $file]
}

# Macros must be placed, fixed, on the manufacturing grid, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name reaches outside the core"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems]} {
    error "illegal macro placement: [join [lsort -unique $problems] {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Double width and spacing on the trunk layers for the given clock nets
proc assign_trunk_rule {nets} {
  global clock_trunk_layers
  set tech [ord::get_db_tech]
  set widths {}
  set spacings {}
  foreach name $clock_trunk_layers {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2 * [$layer getWidth] / 1e3}]
    lappend spacings $name [expr {2 * [$layer getSpacing] / 1e3}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  return "$widths, spacing $spacings"
}

# Mirroring that repeats in every build folder
# optimize_mirroring in the session that has just legalized mirrored 6,849
# cells of the site in one build folder and 6,850 in another, from the same
# legal placement (the CTS stage, after hold repair; half-perimeter wire
# length before mirroring equal to 0.1 um), so that the sites and the tops
# built from one commit differed. From a database read afresh it mirrored
# the same cells whatever the folder and environment. So a child session,
# started in the build folder with a fixed environment, mirrors a copy,
# and this session takes over its orientations and locations.
proc optimize_mirroring_repeatably {build} {
  set block [ord::get_db_block]
  set copy $build/mirror_in.odb
  write_db $copy
  set script [join [list \
    "read_db mirror_in.odb" \
    "optimize_mirroring" \
    "set out \[open mirror_out.txt w\]" \
    "foreach inst \[\[ord::get_db_block\] getInsts\] {" \
    "  puts \$out \[list \[\$inst getName\] \[\$inst getOrient\] {*}\[\$inst getLocation\]\]" \
    "}" \
    "close \$out"] \n]
  set script "if {\[catch {\n$script\n} message\]} {\n  puts stderr \$message\n  exit 1\n}\n"
  file delete $build/mirror_out.txt
  set here [pwd]
  cd $build
  set failed [catch {
    exec env -i PATH=$::env(PATH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $::env(THREADS) \
      << $script >@ stdout 2>@ stderr
  } message]
  cd $here
  if {$failed} {
    error "the mirroring session failed: $message"
  }
  set file [open $build/mirror_out.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] != [llength [$block getInsts]]} {
    error "the mirroring session listed [llength $lines] cells, the design has [llength [$block getInsts]]"
  }
  set mirrored 0
  foreach line $lines {
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the mirroring session names cell $name, which the design does not hold"
    }
    if {[$inst getOrient] eq $orient && [$inst getLocation] eq [list $x $y]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      error "the mirroring session moved fixed cell $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr mirrored
  }
  file delete $copy $build/mirror_out.txt
  puts "mirroring: $mirrored cells take the orientation that a fresh session gave them"
}

# Timing repair once the tree is built. The port budgets count from the
# registers' mean clock arrival, which only exists now, so the constraints
# are read again.
proc repair_built_tree {build} {
  global design slow_corner fast_corner supply_nets macro_hold_uncertainty
  global setup_margin hold_margin hold_setup_margin hold_buffer_percent
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  guard_macro_hold $macro_hold_uncertainty
  write_stage_report $build/4_1_cts.rpt "$design clock tree, before repair" $slow_corner $fast_corner
  repair_design_all scan_mode
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  optimize_mirroring_repeatably $build
  check_placement -verbose
  global_connect
  write_db $build/4_cts.odb
  check_supplies $supply_nets
}

# Skew, worst paths, electrical misses and the stage report after the tree
proc write_tree_reports {build} {
  global design slow_corner fast_corner
  report_clock_skew -setup > $build/4_cts_skew.rpt
  report_clock_skew -hold >> $build/4_cts_skew.rpt
  report_checks -path_delay max -corner $slow_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/4_cts_setup.rpt
  report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/4_cts_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_electrical.rpt
  write_stage_report $build/4_cts.rpt "$design clock tree" $slow_corner $fast_corner
}

# Instances of a master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Units held in an inclusive region, by instance name
proc hold_units {name pattern boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box west south east north
    odb::dbBox_create $region [expr {round($west * 1e3)}] [expr {round($south * 1e3)}] \
      [expr {round($east * 1e3)}] [expr {round($north * 1e3)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  return $group
}

# Synthesis names only the registers. The gates that feed a group's
# registers, which carry names such as _01234_, join that group through
# their input cones, or the placer would push them out of their region.
proc hold_cones {group seeds} {
  set pending $seeds
  set added 0
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {![$driver isOutputSignal] || ![string match _* [$gate getName]] || [$gate getGroup] ne "NULL"} continue
        $group addInst $gate
        lappend pending $gate
        incr added
      }
    }
  }
  return $added
}
