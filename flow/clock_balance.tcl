# ============================================================================
# clock_balance.tcl : delay on the early branches of the built clock trees
# ============================================================================

# Sourced after the tree (cts.tcl), with the clocks propagated and wires
# estimated. The trees of clock_trunk.tcl have leaves at equal depth within a
# root, but their depths differ from root to root, and a branch that needs
# repeaters to reach far loads comes later than a near one. In shift every
# tree hangs off cfg_clk, so every flop of the block must lie within one
# window. The latest flop of all sets the aim; from each root down, a node
# whose latest flop comes more than pad_step early gets a chain of buffers
# at its input, as long as fits the difference.

namespace eval clock_balance {
  # The smallest difference worth a cell (ns). Chains are of buffers, whose
  # delay follows that of the tree over the corners and depends little on
  # the slew that reaches them; delay cells took 0.54 ns for 0.30 behind a
  # long trunk net.
  variable pad_step 0.10
  variable pad_cells {sg13g2_buf_2 0.13}
  variable block [ord::get_db_block]
  variable made 0
  variable padded_nodes 0
}

# Clock pins of flops, latches and memories below an instance's output
proc clock_balance::sinks_below {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]])} {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_balance::latest {pins} {
  set worst ""
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Children of a node: the nodes of the structure that its output reaches
# through repeaters
proc clock_balance::children {inst} {
  variable node_pattern
  set result {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]
      if {[regexp {^clock_(head|node)_.*_r[0-9]+$} $name] || [string match clock_pad_* $name]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[string match clock_node_* $name]} {
        lappend result $load
      }
    }
  }
  return $result
}

# A chain of delay cells of about delay ns in front of the instance's input
proc clock_balance::pad {inst delay} {
  variable pad_cells
  variable block
  variable made
  set chain {}
  set left $delay
  foreach {cell value} $pad_cells {
    while {$left >= $value - 0.02} {
      lappend chain $cell
      set left [expr {$left - $value}]
    }
  }
  if {![llength $chain]} {
    return 0
  }
  # The structure's cells are kept from repairs, and from this edit too
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set upper [$input getNet]
  $input disconnect
  set location [$inst getLocation]
  set k 0
  foreach cell $chain {
    set name "clock_pad_[$inst getName]_[incr k]"
    while {[$block findInst $name] ne "NULL"} {
      set name "clock_pad_[$inst getName]_[incr k]"
    }
    set master [[ord::get_db] findMaster $cell]
    set pad_inst [odb::dbInst_create $block $master $name]
    $pad_inst setLocation {*}$location
    $pad_inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$pad_inst findITerm A] connect $upper
    [$pad_inst findITerm X] connect $net
    $pad_inst setDoNotTouch 1
    set upper $net
    incr made
  }
  $input connect $upper
  $inst setDoNotTouch $kept
  return [llength $chain]
}

# The cell that drives an instance's input, looking through delay chains
proc clock_balance::driver_above {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set inst $driver
  }
}

# Pads each node for share of what its latest sink lacks of the aim
proc clock_balance::run {share} {
  variable block
  variable pad_step
  variable made
  variable padded_nodes

  # Sinks below each head, and the aim: the latest sink of all
  set heads {}
  foreach inst [$block getInsts] {
    # The first cell of each tree: its input comes from a root
    if {[regexp {^clock_(head|node)_} [$inst getName]] && ![regexp {_r[0-9]+$} [$inst getName]]} {
      set from_root [expr {![regexp {^clock_(head|node)_} [driver_above $inst]]}]
      if {$from_root} {
        lappend heads $inst
      }
    }
  }
  estimate_parasitics -placement
  set aim 0.0
  set below {}
  foreach head $heads {
    set sinks [sinks_below $head]
    dict set below [$head getName] $sinks
    set late [latest $sinks]
    if {$late ne ""} {
      set aim [expr {max($aim, $late)}]
    }
  }
  puts [format "clock balance: aim %.3f ns, the latest sink of all" $aim]
  set all {}
  dict for {head sinks} $below {
    foreach name $sinks {
      set value [get_property [get_pins $name] arrival_max_rise]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend all [list $value $name]
      }
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $all] 0 4] {
    puts [format "clock balance: latest %.3f ns at %s" {*}$item]
  }

  # Top down, a level at a time: each node padded by what its latest sink
  # lacks of the aim, with the chains above it already counted
  set level $heads
  while {[llength $level]} {
    set next {}
    set lacks {}
    foreach inst $level {
      set late [latest [sinks_below $inst]]
      if {$late ne "" && $aim - $late >= $pad_step} {
        lappend lacks $inst [expr {$aim - $late}]
      }
      lappend next {*}[children $inst]
    }
    # Timing is read for the whole level before any chain goes in
    foreach {inst lack} $lacks {
      if {[pad $inst [expr {$lack * $share}]]} {
        incr padded_nodes
      }
    }
    if {[llength $lacks]} {
      detailed_placement
    }
    estimate_parasitics -placement
    set level $next
  }
  puts "clock balance: $padded_nodes nodes padded with $made cells"
}
