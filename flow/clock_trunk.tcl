# ============================================================================
# clock_trunk.tcl : the clock structure, built before the tree stage
# ============================================================================

# The tree builder keeps what this script builds and only propagates the
# clocks; clock_balance.tcl then pads the early branches.

namespace eval clock_trunk {
  # Sinks that a copy of a leaf gate or a leaf buffer drives at most
  variable leaf_fanout   6
  # Half perimeter of the sinks of a leaf gate copy or leaf buffer at most,
  # and of the loads of a first-level node (um)
  variable leaf_span     60.0
  variable level1_span   200.0
  # Loads of a tree node at most: the kit's fanout limit, and half of it at
  # the second and third levels, whose loads lie far apart
  variable node_fanout   8
  variable upper_fanout  4
  # Longest wire between two cells of the trunk (um)
  variable repeater_gap  500.0
  # Cells by level: leaf buffers, first level, higher levels and repeaters
  variable leaf_cell     sg13g2_buf_4
  variable level1_cell   sg13g2_buf_16
  variable upper_cell    sg13g2_buf_16

  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDefUnits]
  variable blocked {}
  variable built_cells {}
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Rectangles, in um, where no clock cell can stand: memories and the notch
proc clock_trunk::find_blocked {} {
  variable block
  variable dbu
  variable blocked
  set blocked {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    lappend blocked [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu) - 3.0}] \
                          [expr {[$box xMax] / double($dbu) + 3.0}] [expr {[$box yMax] / double($dbu) + 3.0}]]
  }
}

# The point itself if it is free, else the nearest point on the edge of the
# rectangle that holds it, and within the core
proc clock_trunk::free_point {x y} {
  variable blocked
  variable block
  variable dbu
  set core [$block getCoreArea]
  set x_min [expr {[$core xMin] / double($dbu) + 5.0}]
  set y_min [expr {[$core yMin] / double($dbu) + 5.0}]
  set x_max [expr {[$core xMax] / double($dbu) - 5.0}]
  set y_max [expr {[$core yMax] / double($dbu) - 5.0}]
  for {set round 0} {$round < 4} {incr round} {
    set x [expr {min(max($x, $x_min), $x_max)}]
    set y [expr {min(max($y, $y_min), $y_max)}]
    set moved 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# The corner of an L-shaped path from a to b, on the side clear of blockages
proc clock_trunk::path_corner {ax ay bx by} {
  variable blocked
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner x y
    set clear 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set clear 0
      }
    }
    if {$clear} {
      return $corner
    }
  }
  return [list $bx $ay]
}

proc clock_trunk::centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 1]}]
    set sy [expr {$sy + [lindex $point 2]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clock_trunk::half_perimeter {points} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Splits points {item x y ...} into count groups of near equal size, by
# cutting along the longer side of their box, in proportion, again and again
proc clock_trunk::split_into {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set other [expr {3 - $index}]
  # lsort is stable: ties along the axis keep their order across it
  set sorted [lsort -real -index $index [lsort -real -index $other $points]]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [split_into [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_into [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc clock_trunk::groups_of {points size} {
  return [split_into $points [expr {int(ceil([llength $points] / double($size)))}]]
}

# Groups of at most size points, each within span (um) as a half perimeter:
# a scan lockup latch or a far flop of a group gets a group of its own
proc clock_trunk::leaf_groups {points size span} {
  set result {}
  foreach group [groups_of $points $size] {
    if {[llength $group] > 1 && [half_perimeter $group] > $span} {
      lappend result {*}[leaf_groups $group [expr {([llength $group] + 1) / 2}] $span]
    } else {
      lappend result $group
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc clock_trunk::new_cell {cell name x y} {
  variable block
  variable dbu
  variable built_cells
  lassign [free_point $x $y] x y
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend built_cells $inst
  return $inst
}

# The net that a cell of the structure drives; Verilog wants it named apart
# from the cell
proc clock_trunk::new_net {name} {
  variable block
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  return $net
}

proc clock_trunk::iterm_xy {iterm} {
  variable dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer at (x, y) driving the given input pins, which leave their net.
# Returns {input_iterm x y} of the new buffer (its input left open).
proc clock_trunk::drive {cell name items {toward {}}} {
  if {[llength $toward]} {
    # Upper levels stand at the corner of their loads' box nearest the root,
    # so that every way from the root to a sink runs without detours
    lassign $toward rx ry
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    set x [expr {min(max($rx, [lindex $xs 0]), [lindex $xs end])}]
    set y [expr {min(max($ry, [lindex $ys 0]), [lindex $ys end])}]
  } else {
    lassign [centroid $items] x y
  }
  lassign [free_point $x $y] x y
  set inst [new_cell $cell $name $x $y]
  set net [new_net $name]
  [$inst findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach item $items {
    lassign $item iterm ix iy
    # Far loads are reached through repeaters
    [repeat ${name}_r $x $y $ix $iy $iterm] connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

# Repeaters on the L-shaped path from (ax, ay) to the input pin at (bx, by),
# which is left open; returns the input that the driver at a must reach
proc clock_trunk::repeat {prefix ax ay bx by input} {
  variable repeater_gap
  variable upper_cell
  set length [expr {abs($bx - $ax) + abs($by - $ay)}]
  set count [expr {int(ceil($length / $repeater_gap)) - 1}]
  if {$count < 1} {
    return $input
  }
  lassign [path_corner $ax $ay $bx $by] cx cy
  set first [expr {abs($cx - $ax) + abs($cy - $ay)}]
  set net_index 0
  # Placed from b back towards a, each driving the one after it
  for {set k $count} {$k >= 1} {incr k -1} {
    set along [expr {$length * $k / ($count + 1.0)}]
    if {$along <= $first} {
      set f [expr {$first > 0 ? $along / $first : 0.0}]
      set x [expr {$ax + ($cx - $ax) * $f}]
      set y [expr {$ay + ($cy - $ay) * $f}]
    } else {
      set f [expr {$length > $first ? ($along - $first) / ($length - $first) : 0.0}]
      set x [expr {$cx + ($bx - $cx) * $f}]
      set y [expr {$cy + ($by - $cy) * $f}]
    }
    set name ${prefix}[incr ::clock_trunk::repeaters]
    set net [new_net $name]
    set inst [new_cell $upper_cell $name $x $y]
    [$inst findITerm X] connect $net
    $input connect $net
    set input [$inst findITerm A]
  }
  return $input
}
set ::clock_trunk::repeaters 0

# ----------------------------------------------------------------------------
# Roots, gates and sinks, found by query
# ----------------------------------------------------------------------------

proc clock_trunk::is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc clock_trunk::drives_gates {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# The clock roots as {name net driver_iterm kept_iterms}. The cfg_clk port
# keeps the test clock muxes' A1 pins; a mux keeps a root gate (a gate on its
# output that clocks further gates: the core's clock stop), whose output is
# a root of its own.
proc clock_trunk::find_roots {} {
  variable block
  set roots {}
  set cfg_net [[$block findBTerm cfg_clk] getNet]
  set muxes {}
  foreach iterm [$cfg_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 4} {
    error "expected four test clock muxes on cfg_clk, found [llength $muxes]"
  }
  lappend roots [list cfg $cfg_net NULL [lmap mux $muxes {$mux findITerm A1}]]
  foreach mux [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes] {
    set mux_net [[$mux findITerm X] getNet]
    regexp {u_([a-z]+)_clk_mux} [$mux getName] -> domain
    set kept {}
    foreach iterm [$mux_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_gate $inst] && [drives_gates $inst]} {
        lappend kept $iterm
        lappend roots [list ${domain}_gated [[$inst findITerm GCLK] getNet] [$inst findITerm GCLK] {}]
      }
    }
    lappend roots [list $domain $mux_net [$mux findITerm X] $kept]
  }
  return $roots
}

# ----------------------------------------------------------------------------
# 1. Leaf clock gates cloned by place
# ----------------------------------------------------------------------------

# A leaf gate of the RTL serves one register group, which placement spreads
# as its data paths want (950 um half perimeter at the median in release
# 1.2). Each gate with more than leaf_fanout sinks is split into copies, each
# with the same clock, enable and test enable as the gate of the RTL, so that
# every flop sees the clock condition of the RTL. The RTL's gate keeps the
# first group and its name; a copy is named after it with _clone and a number.
proc clock_trunk::clone_gates {} {
  variable block
  variable leaf_fanout
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && ![drives_gates $inst]} {
      lappend gates $inst
    }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set clones 0
  set split 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[iterm_xy $iterm]]
      }
    }
    set groups [leaf_groups $sinks $leaf_fanout $clock_trunk::leaf_span]
    set master [$gate getMaster]
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      lassign [free_point $x $y] x y
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
        $net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$target findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $target setLocation [expr {round($x * $clock_trunk::dbu - [$master getWidth] / 2)}] \
                          [expr {round($y * $clock_trunk::dbu - [$master getHeight] / 2)}]
      $target setPlacementStatus PLACED
      incr index
    }
    if {$index > 1} {
      incr split
    }
  }
  puts "leaf clock gates: [llength $gates] in the RTL, $split split, $clones copies made, [expr {[llength $gates] + $clones}] in all"
}

# ----------------------------------------------------------------------------
# 2 to 4. Levels and trunk of each root
# ----------------------------------------------------------------------------

# Levels that a count of first-level nodes needs above it, with the given
# fanouts of the second and third levels
proc clock_trunk::levels_above {count second third} {
  variable node_fanout
  set levels 0
  while {$count > 1} {
    incr levels
    set fanout [expr {$levels == 1 ? $second : $levels == 2 ? $third : $node_fanout}]
    set count [expr {($count + $fanout - 1) / $fanout}]
  }
  return $levels
}

# The third level takes more than upper_fanout loads only where that saves a
# whole level. A further level of sg13g2_buf_16 delays every sink of its
# root, and the balancing then delays every other root as much.
proc clock_trunk::third_fanout {count} {
  variable upper_fanout
  variable node_fanout
  set fanout $upper_fanout
  set levels [levels_above $count $upper_fanout $upper_fanout]
  for {set wider [expr {$upper_fanout + 1}]} {$wider <= $node_fanout} {incr wider} {
    if {[levels_above $count $upper_fanout $wider] < $levels} {
      return $wider
    }
  }
  return $fanout
}

proc clock_trunk::build_root {name net driver kept} {
  variable leaf_fanout
  variable node_fanout
  variable leaf_cell
  variable level1_cell
  variable upper_cell
  variable block
  variable dbu

  # Loads of the root: leaf gates and memory clock pins go up one level as
  # they are; flops and latches get leaf buffers first
  set level_items {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $kept $iterm] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst] || [[$inst getMaster] isBlock]} {
      lappend level_items [list $iterm {*}[iterm_xy $iterm]]
    } else {
      lappend sinks [list $iterm {*}[iterm_xy $iterm]]
    }
  }
  if {[llength $level_items] + [llength $sinks] == 0} {
    return
  }
  set k 0
  foreach group [leaf_groups $sinks $leaf_fanout $clock_trunk::leaf_span] {
    if {[llength $group]} {
      lappend level_items [drive $leaf_cell clock_leaf_${name}_[incr k] $group]
    }
  }
  set leaves [llength $level_items]

  if {$driver eq "NULL"} {
    set box [[$block findBTerm cfg_clk] getBBox]
    set rx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set ry [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    lassign [iterm_xy $driver] rx ry
  }

  # Levels up to a single node: eight loads at the first, fewer above,
  # where the loads lie far apart
  set level 0
  while {[llength $level_items] > 1} {
    incr level
    set next {}
    set k 0
    if {$level == 1} {
      foreach group [leaf_groups $level_items $node_fanout $clock_trunk::level1_span] {
        lappend next [drive $level1_cell clock_node_${name}_l${level}_[incr k] $group]
      }
      set third_fanout [third_fanout [llength $next]]
    } else {
      # Near the root, where the nodes crowd together, the full fanout
      set fanout [expr {$level == 2 ? $clock_trunk::upper_fanout : $level == 3 ? $third_fanout : $node_fanout}]
      foreach group [groups_of $level_items $fanout] {
        lappend next [drive $upper_cell clock_node_${name}_l${level}_[incr k] $group [list $rx $ry]]
      }
    }
    set level_items $next
  }

  # The trunk from the root: a head buffer beside the driver, then repeaters
  set top [lindex $level_items 0]
  lassign $top top_input top_x top_y
  if {abs($top_x - $rx) + abs($top_y - $ry) < 50.0} {
    # The top node stands at the root and is driven by it
    $top_input connect $net
    set head [[$top_input getInst] getName]
  } else {
    set head [new_cell $upper_cell clock_head_${name} $rx $ry]
    set head_net [new_net clock_head_${name}]
    [$head findITerm X] connect $head_net
    [repeat clock_head_${name}_r $rx $ry $top_x $top_y $top_input] connect $head_net
    [$head findITerm A] connect $net
  }

  puts [format "clock tree %-10s leaf loads %5d  flops and latches %5d  levels %d  top node at %.0f,%.0f" \
    $name $leaves [llength $sinks] $level $top_x $top_y]
}

# Every cell of the structure is kept from later repairs
proc clock_trunk::finish {} {
  variable built_cells
  foreach inst $built_cells {
    $inst setDoNotTouch 1
  }
  global_connect
  puts "clock structure: [llength $built_cells] cells"
}

clock_trunk::find_blocked
clock_trunk::clone_gates
foreach root [clock_trunk::find_roots] {
  clock_trunk::build_root {*}$root
}
clock_trunk::finish
