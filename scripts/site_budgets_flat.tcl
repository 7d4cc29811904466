# Worst path through each site pin of the flat top, one mode and corner a session

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "site_budgets: $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    error "site_budgets: cannot read $path"
  }
  return $path
}

set root [file normalize [file join [file dirname [info script]] ..]]
set mode [setting MODE]
set corner [setting CORNER]
set top_module ravine_mlr
set site_module ravine_site
set sites {u_site0 u_site1 u_site2 u_site3}

# Liberty of the corner, without the site's own timing view
set lib_key [string toupper $corner]_LIB_FILES
set libraries {}
foreach views_file [setting VIEWS] {
  array unset views
  source [require_file $views_file]
  foreach lib $views($lib_key) {
    if {[string match ${site_module}_* [file tail $lib]]} continue
    lappend libraries [file normalize $lib]
  }
}
foreach lib [lsort -unique $libraries] {
  read_liberty [require_file $lib]
}

# Netlists
read_verilog [require_file [setting TOP_NETLIST]]
read_verilog [require_file [setting SITE_NETLIST]]
link_design $top_module
foreach site $sites {
  if {![get_property [get_cells $site] is_hierarchical]} {
    error "site_budgets: $site is not the netlist of $site_module"
  }
}

proc owner {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::sites ? $first : "top"}]
}

proc spef_divider {path} {
  set channel [open $path]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  return $divider
}

proc read_parasitics {} {
  set top_spef [require_file [setting TOP_SPEF]]
  set site_spef [require_file [setting SITE_SPEF]]
  sta::set_path_divider [spef_divider $top_spef]
  read_spef $top_spef
  sta::set_path_divider [spef_divider $site_spef]
  foreach site $::sites {
    read_spef -path $site $site_spef
  }
  sta::set_path_divider /
}
read_parasitics

# Top's constraints
# The top's port delays count from its own register nearest the mean clock
# arrival. We keep the sites' registers and the pattern macros out of that
# mean, so that the reference is the one the top's own sign-off picks.
proc top_latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies [concat $skip RM_IHPSG13_1P_512x64_c2_bm_bist]] {
    dict for {pin corners} $pins {
      if {[owner [get_full_name $pin]] eq "top"} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

proc keep_top_registers {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  interp alias {} ::clock_arrival::latencies {} top_latencies
}

# In shift the resets come straight from the reset pins, and every path
# through a flip-flop's reset pin is bounded rather than budgeted, so the
# clear arcs stay out of that mode's figures
if {$mode eq "shift"} {
  set ::flow_clear_arcs_off 1
}
trace add execution source leave keep_top_registers
set ::clock_tree_built 1
source [require_file [file join [setting SDC_DIR] $mode.sdc]]
trace remove execution source leave keep_top_registers
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "site_budgets: top port delays count from [lindex [split $name ,] 1]"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's set_load misses nets whose reduced model an arrival query built
read_parasitics

# Slew and capacitance violators
# A path through one of these pins on the top's side is marked, because the
# top's repair has yet to reach it.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 3
set electrical [sta::redirect_string_end]
set violators [dict create]
foreach line [split $electrical \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    dict set violators $name 1
  }
}
puts "site_budgets: [dict size $violators] pins over a slew or capacitance limit"

# Site clock pins
set clock_pins [dict create]
foreach site $sites {
  set early {}
  set late {}
  foreach pin [get_pins -of_objects [get_nets $site/clk]] {
    if {[owner [get_full_name $pin]] eq $site && [get_property $pin direction] eq "input"} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $late]} {
    error "site_budgets: no clock pin reached inside $site"
  }
  dict set clock_pins $site [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# One line a site pin and side
# The boundary point is the site's first cell on an input's path, or its last
# on an output's, which is the port buffer. Paths under a set_max_delay bound
# are marked, since they carry no clocked budget, and a pin that a false path
# leaves untimed on one side gets the kind none there.
set channel [open [setting OUT] w]
puts $channel [join {site port direction side slack kind repair startpoint endpoint launch_latency start_arrival
  boundary_pin boundary_arrival clock_pin_early clock_pin_late} \t]
foreach site $sites {
  foreach pin [get_pins $site/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in {clk rst_n scan_enable scan_mode}} {
      continue
    }
    set direction [get_property $pin direction]
    foreach side {max min} {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $channel [join [list $site $port $direction $side none none] \t]
        continue
      }
      # Read the path before any other timing query, which frees it
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set kind [expr {[$path is_path_delay] ? "bound" : "clocked"}]
      set start [get_property $path startpoint]
      set end [get_full_name [get_property $path endpoint]]
      set points [lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
      }]
      set boundary {}
      foreach point $points {
        if {[owner [lindex $point 0]] eq $site && ($direction eq "output" || $boundary eq "")} {
          set boundary $point
        }
      }
      set repair {}
      foreach point $points {
        set name [lindex $point 0]
        if {([owner $name] eq "top" || $name eq [lindex $boundary 0]) && [dict exists $violators $name]} {
          lappend repair $name
        }
      }
      set launch_latency -
      if {![get_property $start is_port]} {
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $start]] {
          if {[string match */CLK [get_full_name $cell_pin]]} {
            set launch_latency [get_property $cell_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
          }
        }
      }
      puts $channel [join [list $site $port $direction $side $slack $kind \
        [expr {[llength $repair] ? [join $repair ,] : "-"}] [get_full_name $start] $end \
        $launch_latency [lindex $points 0 1] {*}$boundary {*}[dict get $clock_pins $site]] \t]
    }
  }
}
close $channel
puts "site_budgets: wrote [setting OUT]"
