# Reset distribution trees
#
# Each reset synchronizer's output leaves through its scan bypass multiplexer
# and reaches every reset pin of its domain. Placement's electrical repair
# buffers that net for fanout alone, which on site-route-16 left chains of up
# to fifteen repeaters (5.8 ns at the slow corner) between the multiplexer and
# a reset pin, and the clear paths that start there missed by up to 3.5 ns.
# Here that buffering is taken out and the net is driven again by a tree
# built for delay: the loads are split by location into at most
# reset_tree_fanout groups a level, each group gets a buffer at the centre of
# what it drives, and every level has the fewest buffers that the fanout
# limit allows. The legalizer places the new buffers afterwards.

# Buffer master by height above the loads: 1 drives loads, 2 drives leaf
# buffers, 3 and more drive long wires across the level.
proc reset_tree_master {height} {
  if {$height <= 1} {
    return sg13g2_buf_4
  } elseif {$height == 2} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

# Items are lists {x y iterm}. Splits them into k groups of near equal size,
# cutting across the longer side of their bounding box each time.
proc reset_tree_split {items k} {
  if {$k <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  # Ties are broken by the other coordinate, so that a run repeats
  set other [expr {1 - $axis}]
  set sorted [lsort -integer -index $axis [lsort -integer -index $other $items]]
  set k1 [expr {$k / 2}]
  set k2 [expr {$k - $k1}]
  set n1 [expr {int(round(double([llength $sorted]) * $k1 / $k))}]
  set n1 [expr {max(1, min([llength $sorted] - 1, $n1))}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$n1 - 1}]] $k1] \
    [reset_tree_split [lrange $sorted $n1 end] $k2]]
}

# Levels of buffers needed below a node for n loads
proc reset_tree_height {n fanout} {
  set height 1
  set reach $fanout
  while {$reach < $n} {
    incr height
    set reach [expr {$reach * $fanout}]
  }
  return $height
}

# Builds the subtree for items, and returns the new buffer as an item whose
# iterm is the buffer's input. at, when given, is where the buffer goes.
proc reset_tree_node {tag items fanout {at {}}} {
  global reset_tree_count
  set block [ord::get_db_block]
  set n [llength $items]
  set height [reset_tree_height $n $fanout]
  if {$height == 1} {
    set children $items
  } else {
    set below [expr {int(pow($fanout, $height - 1))}]
    set groups [expr {min($fanout, ($n + $below - 1) / $below)}]
    set children {}
    foreach group [reset_tree_split $items $groups] {
      lappend children [reset_tree_node $tag $group $fanout]
    }
  }
  set name "reset_tree_${tag}_[incr reset_tree_count($tag)]"
  set master [[ord::get_db] findMaster [reset_tree_master $height]]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach child $children {
    lassign $child cx cy iterm
    $iterm connect $net
    incr x $cx
    incr y $cy
  }
  if {$at eq {}} {
    set x [expr {$x / [llength $children]}]
    set y [expr {$y / [llength $children]}]
  } else {
    lassign $at x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# Loads and repeaters behind a net, through buffers only
proc reset_tree_collect {net loads_var buffers_var nets_var} {
  upvar $loads_var loads $buffers_var buffers $nets_var nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        reset_tree_collect $out loads buffers nets
      }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    error "reset tree: [$net getName] reaches a port, which the tree does not handle"
  }
}

# Rebuilds the tree of every reset synchronizer in the block. The
# synchronizers are the instances named *reset_sync.stage[1]$_DFF_P_; the
# multiplexer that their output feeds drives the tree.
proc build_reset_trees {fanout} {
  set block [ord::get_db_block]
  set syncs {}
  foreach inst [$block getInsts] {
    # odb keeps the netlist's escapes before brackets
    if {[string match {*reset_sync.stage\[1\]$_DFF_P_} [string map {\\ {}} [$inst getName]]]} {
      lappend syncs $inst
    }
  }
  if {[llength $syncs] == 0} {
    error "reset tree: no reset synchronizer found"
  }
  foreach sync [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $syncs] {
    set tag [regsub {_?reset_sync\..*$} [regsub {^u_} [$sync getName] {}] {}]
    if {$tag eq ""} {
      set tag reset
    }
    # Placement's repair may have put buffers between the two
    set mux {}
    set ahead {}
    reset_tree_collect [[$sync findITerm Q] getNet] ahead ignored ignored
    foreach iterm $ahead {
      if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend mux [$iterm getInst]
      }
    }
    if {[llength $mux] != 1} {
      error "reset tree: [$sync getName] feeds [llength $mux] multiplexers, not one"
    }
    # A stronger bypass multiplexer for the long wire to the first buffer
    $mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
    set root [[$mux findITerm X] getNet]
    set loads {}
    set buffers {}
    set nets {}
    reset_tree_collect $root loads buffers nets
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach inst $buffers {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    set items {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend items [list $x $y $iterm]
    }
    set masters {}
    foreach iterm $loads {
      dict incr masters "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
    # The first buffer stands beside the multiplexer and drives the long wires
    set mux_box [$mux getBBox]
    set top [reset_tree_node $tag $items $fanout [list [$mux_box xMin] [$mux_box yMin]]]
    [lindex $top 2] connect $root
    global reset_tree_count
    puts "reset tree $tag: [llength $loads] loads ($masters), [llength $buffers] repeaters removed,\
      $reset_tree_count($tag) buffers in [reset_tree_height [llength $loads] $fanout] levels below the first"
  }
}
