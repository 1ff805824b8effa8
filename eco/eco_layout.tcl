# ============================================================================
# eco_layout.tcl : functional ECO on the routed release database
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5
source $::env(FLOW_DIR)/global_route.tcl

# Cells that an edit adds, nets whose pins change, and old drivers to sweep
set ::eco_added    {}
set ::eco_touched  [dict create]
set ::eco_sweep    {}
set ::eco_removed  {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Edit commands of the generated edit
# ----------------------------------------------------------------------------

proc eco_add_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  lappend ::eco_added $inst
}

proc eco_add_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "net $name exists already"
  }
}

# The net that a source names: a new net, the net on a cell's output pin
# (made if the pin has none) or an input port's net
proc eco_source {kind name} {
  switch -- $kind {
    new {
      set net [$::block findNet $name]
    }
    pin {
      set split [string last / $name]
      set inst  [$::block findInst [string range $name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for source $name"
      }
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco1_net_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
      }
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    default {
      error "unknown source kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "no net for source $kind $name"
  }
  touch $net
  return $net
}

proc eco_connect {name pin kind source} {
  set inst  [$::block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  $iterm connect [eco_source $kind $source]
}

# A changed register takes its new data net; the cells that fed the old one
# are swept once nothing else reads them
proc eco_reconnect {name pin kind source} {
  set inst  [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend ::eco_sweep $old
    $iterm disconnect
  }
  $iterm connect [eco_source $kind $source]
}

# ----------------------------------------------------------------------------
# Sweep of dead cells
# ----------------------------------------------------------------------------

# A net is dead when it reaches no port and no input pin but antenna
# diodes. A cell is dead when all its outputs are dead and it is neither a
# register, a memory, a clock cell nor a fill, tap or diode cell.
proc net_readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"
        && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([net_readers $net] > 0 || [$net getSigType] eq "CLOCK")} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc sweep {} {
  set nets [lmap net $::eco_sweep { $net getName }]
  while {[llength $nets] > 0} {
    set net  [$::block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [net_readers $net] > 0} {
      continue
    }
    set drivers {}
    set diodes  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      }
    }
    set dead 1
    foreach driver $drivers {
      if {![sweepable $driver]} {
        set dead 0
      }
    }

    # A register output that nobody reads any more is left open
    if {!$dead} {
      foreach diode $diodes {
        lappend ::eco_removed "[[$diode getMaster] getName] [$diode getName]"
        odb::dbInst_destroy $diode
      }
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    foreach inst [concat $drivers $diodes] {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && $input ne $net && [$input getSigType] ni {POWER GROUND}} {
          touch $input
          if {[$iterm isInputSignal]} {
            lappend nets [$input getName]
          }
        }
      }
      lappend ::eco_removed "[[$inst getMaster] getName] [$inst getName]"
      odb::dbInst_destroy $inst
    }
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Edit and sweep
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(ECO_EDIT)
sweep

# The dead inputs of swept cells may be nets that lost only some readers
foreach name [dict keys $::eco_touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset ::eco_touched $name
  }
}
puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] cells removed, [dict size $::eco_touched] nets touched"

# ----------------------------------------------------------------------------
# Placement of the new cells, the others locked
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the cells it connects to, so that
# legalisation moves it a short way into a gap that fill gives up
proc connected_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        set box [$cell getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Cells that connect only to other new cells are placed in rounds
set unplaced $::eco_added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells connect to nothing placed"
}

# A new cell joins the placement group of the register that it feeds
# through the new logic, here field control's region
proc feeding_group {inst} {
  set seen [dict create]
  set work [list $inst]
  while {[llength $work] > 0} {
    set cell [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach reader [[$iterm getNet] getITerms] {
        set other [$reader getInst]
        if {![$reader isInputSignal] || $other eq $cell} {
          continue
        }
        if {[lsearch -exact $::eco_added $other] >= 0} {
          lappend work $other
        } elseif {[$other getGroup] ne "NULL"} {
          return [$other getGroup]
        }
      }
    }
  }
  return NULL
}

foreach inst $::eco_added {
  set group [feeding_group $inst]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

global_connect

remove_fillers

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach inst $::eco_added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
foreach name [dict keys $::eco_touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
  -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1

# Rerouted long nets can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
    -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set report [open $::env(ECO_REPORTS)/eco_cells.txt w]
foreach inst $::eco_added {
  puts $report "added [[$inst getMaster] getName] [$inst getName]"
}
foreach line $::eco_removed {
  puts $report "removed $line"
}
foreach name [lsort [dict keys $::eco_touched]] {
  puts $report "net $name"
}
close $report

write_db $::env(LAYOUT_OUT)
