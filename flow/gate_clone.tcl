# ============================================================================
# gate_clone.tcl : leaf clock gates split by placement, before the tree
# ============================================================================

# A leaf clock gate of the RTL serves one register group, which global
# placement spreads as its data paths want: up to 320 flops over a lane or a
# row of the window. The tree builder then hangs a subtree of five to seven
# levels behind the gate and pads every other branch of the domain to it.
# Each gate with more sinks than clone_max_sinks is split here into gates of
# at most that many sinks, each group taken by halving the sinks' box along
# its longer side, and each gate placed at its group's centre. A copy takes
# the same enable, test enable and clock as the gate of the RTL, so that every
# flop sees the same clock condition as before; the RTL's gate keeps the
# first group and its name, and a copy is named after it with _clone and a
# number. The core root gate is no leaf gate and stays whole.

set clone_max_sinks 32

# Sinks as {iterm x y}, split until each part holds clone_max_sinks at most
proc gate_clone_split {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set other [expr {3 - $axis}]
  # lsort is stable: ties along the axis keep their order across it
  set sorted [lsort -integer -index $other $sinks]
  set sorted [lsort -integer -index $axis $sorted]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_clone_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [gate_clone_split [lrange $sorted $half end] $limit]]
}

proc gate_clone_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set n [llength $group]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master && ![string match *u_core_root_gate* [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set split_gates 0
set clones 0
set largest 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [gate_clone_split $sinks $clone_max_sinks]
  if {[llength $groups] == 1} {
    continue
  }
  incr split_gates

  # Inputs of the RTL's gate, taken by every copy
  set inputs {}
  foreach pin {CLK GATE SCE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  set index 0
  foreach group $groups {
    lassign [gate_clone_centre $group] x y
    if {$index == 0} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
      $net setSigType [$gclk getSigType]
      foreach pin {CLK GATE SCE} {
        [$target findITerm $pin] connect [dict get $inputs $pin]
      }
      [$target findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      if {[$gate isDoNotTouch]} {
        $target setDoNotTouch 1
      }
      incr clones
    }
    $target setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $target setPlacementStatus PLACED
    set largest [expr {max($largest, [llength $group])}]
    incr index
  }
}
global_connect
puts "leaf clock gates split: $split_gates of [llength $gates], copies made $clones, largest group $largest sinks"
