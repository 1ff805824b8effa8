# ============================================================================
# check_floorplan.tcl : layout against the floorplan and scan targets
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

set utilization_target  62.0
set quarter_ceiling     65.0
set axi_reach          800.0
set row_store_channel  210.0
set chain_count         16
set chain_balance       0.10

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [expr {double([$tech getDbUnitsPerMicron])}]
set failed 0

proc pass {text} {
  puts "PASS  $text"
}

proc fail {text} {
  global failed
  puts "FAIL  $text"
  set failed 1
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / $dbu}]]
}

# Flow settings: the assignments of the flow configuration, with make's
# $(NAME) references to other settings expanded when read
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    puts "FAIL  flow settings: $::env(FLOW_CONFIG) does not set $name"
    puts "FLOORPLAN CHECK FAILED"
    exit 1
  }
  set value [dict get $settings $name]
  for {set depth 0} {$depth < 10} {incr depth} {
    set references [regexp -all -inline {\$\((\w+)\)} $value]
    set expanded $value
    foreach {reference key} $references {
      if {[dict exists $settings $key]} {
        set expanded [string map [list $reference [dict get $settings $key]] $expanded]
      }
    }
    if {$expanded eq $value} {
      break
    }
    set value $expanded
  }
  return $value
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Die area as the flow sets it, in database units
set planned {}
foreach value [setting DIE_AREA] {
  if {![string is double -strict $value]} {
    fail "outline: the flow's DIE_AREA '[setting DIE_AREA]' is not four numbers"
    puts "FLOORPLAN CHECK FAILED"
    exit 1
  }
  lappend planned [expr {round($value * $dbu)}]
}
if {[llength $planned] != 4} {
  fail "outline: the flow's DIE_AREA '[setting DIE_AREA]' is not four numbers"
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}
lassign $planned plan_x0 plan_y0 plan_x1 plan_y1

set width  [expr {($die_x1 - $die_x0) / $dbu}]
if {[list $die_x0 $die_y0 $die_x1 $die_y1] eq $planned} {
  pass "outline: bounding box [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um as set in the flow"
} else {
  fail "outline: die area [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1] um, the flow sets [setting DIE_AREA]"
}

# Notch: the north-east quarter of the flow's die area, divided as the
# floorplan divides it, whatever the layout's own die area
set notch_x  [expr {($plan_x0 + $plan_x1) / 2}]
set notch_y  [expr {($plan_y0 + $plan_y1) / 2}]
set notch_x1 $plan_x1
set notch_y1 $plan_y1

# Overlap of a box with the notch
proc in_notch {box} {
  global notch_x notch_y notch_x1 notch_y1
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y && [$box xMin] < $notch_x1 && [$box yMin] < $notch_y1}
}

# ----------------------------------------------------------------------------
# Keep-out of the notch
# ----------------------------------------------------------------------------

# Rows, cells of every kind, fill included, and pins
set intruders 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] lies in the notch"
    incr intruders
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
    fail "instance [$inst getName] lies in the notch"
    incr intruders
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box]} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName] lies in the notch"
        incr intruders
      }
    }
  }
}
if {!$intruders} {
  pass "notch: no row, cell or pin in it"
}

# Signal routing, shape by shape
set routed 0
set entered 0
set walker [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr routed
  $walker begin $wire
  set inside 0
  while {!$inside && [$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape xMax] > $notch_x && [$shape yMax] > $notch_y && [$shape xMin] < $notch_x1 && [$shape yMin] < $notch_y1} {
        fail "notch: a wire of [$net getName] on [[$piece cget -layer] getName] enters it"
        set inside 1
        incr entered
        break
      }
    }
  }
}

# Without routing, the obstructions that keep the router out
if {$routed} {
  if {!$entered} {
    pass "notch: no signal wire in it, $routed routed nets"
  }
} else {
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set open_layers 0
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $layers} {
      fail "notch: no routing obstruction over it on $layer"
      incr open_layers
    }
  }
  if {!$open_layers} {
    pass "notch: not routed yet, obstructed on Metal1 to TopMetal1"
  }
}

# Supply shapes stay out of the notch. The TopMetal1 straps under it end one
# TopMetal1 spacing short of its south edge, and no other supply shape east
# of its west edge reaches above that line.
set top          [$tech findLayer TopMetal1]
set strap_limit  [expr {$notch_y - [$top getSpacing]}]
set strap_ends   [dict create]
set supply_wrong 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set what [expr {[$box isVia] ? "via" : "[[$box getTechLayer] getName] [string tolower [$box getWireShapeType]]"}]
      if {[in_notch $box]} {
        fail "notch: [$net getName] $what at ([um [$box xMin]], [um [$box yMin]]) enters it"
        incr supply_wrong
      } elseif {[$box xMax] > $notch_x && [$box yMax] > $strap_limit} {
        fail "notch: [$net getName] $what at ([um [$box xMin]], [um [$box yMin]]) comes within [um [expr {$notch_y - [$box yMax]}]] um of it, planned [um [$top getSpacing]] um"
        incr supply_wrong
      }
      if {![$box isVia] && [$box getTechLayer] eq $top && [$box getWireShapeType] eq "STRIPE" &&
          [$box xMin] >= $notch_x && [$box yMin] < $notch_y} {
        set x [$box xMin]
        if {![dict exists $strap_ends $x] || [dict get $strap_ends $x] < [$box yMax]} {
          dict set strap_ends $x [$box yMax]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {![in_notch $box] && [$box xMax] > $notch_x && [$box yMax] > $strap_limit} {
        fail "notch: supply pin [$bterm getName] at ([um [$box xMin]], [um [$box yMin]]) comes within [um [expr {$notch_y - [$box yMax]}]] um of it, planned [um [$top getSpacing]] um"
        incr supply_wrong
      }
    }
  }
}
dict for {x y} $strap_ends {
  if {$y < $strap_limit} {
    fail "notch: TopMetal1 strap at x = [um $x] um ends [um [expr {$notch_y - $y}]] um short of it, planned [um [$top getSpacing]] um"
    incr supply_wrong
  }
}
if {![dict size $strap_ends]} {
  fail "notch: no TopMetal1 strap under it"
} elseif {!$supply_wrong} {
  pass "notch: no supply shape in it, [dict size $strap_ends] TopMetal1 straps under it end [um [$top getSpacing]] um short with nothing above them"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells count in the quarter of their centre. Fill, decap, tap and antenna
# cells are left out by their LEF class, so a final layout counts what a
# placed one does plus the clock trees and the repair's buffers and delay cells.
set cell_area  [dict create sw 0.0 se 0.0 nw 0.0]
set row_area   [dict create sw 0.0 se 0.0 nw 0.0]
set macro_area 0.0
set physical   0
proc quarter {x y} {
  global notch_x notch_y
  if {$y < $notch_y} {
    return [expr {$x < $notch_x ? "sw" : "se"}]
  }
  return nw
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    incr physical
  } else {
    set box [$inst getBBox]
    set key [quarter [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set cell_area $key [expr {[dict get $cell_area $key] + $area}]
  }
}
# Rows are split at the quarters' borders
set quarters [dict create \
  sw [list $die_x0 $die_y0 $notch_x $notch_y] \
  se [list $notch_x $die_y0 $die_x1 $notch_y] \
  nw [list $die_x0 $notch_y $notch_x $die_y1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {key bounds} $quarters {
    lassign $bounds x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      dict set row_area $key [expr {[dict get $row_area $key] + $dx * double($dy)}]
    }
  }
}

set cells [expr {[dict get $cell_area sw] + [dict get $cell_area se] + [dict get $cell_area nw]}]
set rows  [expr {[dict get $row_area sw] + [dict get $row_area se] + [dict get $row_area nw]}]
set overall [expr {100.0 * ($cells + $macro_area) / ($rows + $macro_area)}]
puts "NOTE  utilization over the L: [format %.1f $overall]% of rows and macros, target $utilization_target% at RTL freeze"
puts "NOTE  utilization: $physical fill, decap, tap and antenna cells not counted"

# Outline for the target at the same width: a taller box adds half the extra
# height to each arm, so each um adds half the south arm's width plus half
# the north-west arm's width of rows. Whole rows only.
set core       [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set per_um     [expr {(([$core xMax] - [$core xMin]) + ($notch_x - [$core xMin])) / 2.0 / $dbu}]
set needed     [expr {(($cells + $macro_area) / ($utilization_target / 100.0) - $macro_area - $rows) / $dbu / $dbu}]
set rows_added [expr {int(ceil($needed / $per_um / $row_height))}]
set target_h   [expr {($die_y1 - $die_y0) / $dbu + $rows_added * $row_height}]
puts [format "NOTE  outline for %.1f%%: W %.2f um, H %.2f um (%d rows more), bounding box %.3f mm2" \
  $utilization_target $width $target_h $rows_added [expr {$width * $target_h / 1e6}]]
foreach key {sw se nw} {
  set share [expr {100.0 * [dict get $cell_area $key] / max(1.0, [dict get $row_area $key])}]
  if {$share <= $quarter_ceiling} {
    pass "utilization: [string toupper $key] quarter rows [format %.1f $share]% full, ceiling $quarter_ceiling%"
  } else {
    fail "utilization: [string toupper $key] quarter rows [format %.1f $share]% full, over the ceiling of $quarter_ceiling%"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Side of each interface: a test on the pin box, and the words for a miss
proc pin_side {name} {
  switch -glob -- $name {
    vin_data* - vin_valid - vin_sof - vin_sol { return west }
    axi_ar* - axi_r*                          { return notch_west }
    axi_aw* - axi_w* - axi_b*                 { return notch_south }
    default                                   { return south }
  }
}

set reach [expr {$axi_reach * $dbu}]
set misplaced 0
set clock_x {}
set highest [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set layer [$box getTechLayer]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [pin_side $name]
      switch $side {
        west        { set ok [expr {[$box xMin] == $die_x0 && $y > $notch_y}]; set where "west edge of the north-west quarter" }
        notch_west  { set ok [expr {abs([$box xMax] - $notch_x) < $dbu && $y > $notch_y && $y < $notch_y + $reach}]; set where "notch's west edge near its corner" }
        notch_south { set ok [expr {abs([$box yMax] - $notch_y) < $dbu && $x > $notch_x && $x < $notch_x + $reach}]; set where "notch's south edge near its corner" }
        south       { set ok [expr {[$box yMin] == $die_y0 && $x < $notch_x}]; set where "south edge of the south-west quarter" }
      }
      if {!$ok} {
        fail "pins: $name at ([um $x], [um $y]) is off the $where"
        incr misplaced
      }
      if {[$layer getRoutingLevel] > $highest} {
        fail "pins: $name on [$layer getName], above [setting MAX_ROUTING_LAYER]"
        incr misplaced
      }
      if {$name in {core_clk vin_clk vout_clk mem_clk cfg_clk}} {
        lappend clock_x $x
      }
    }
  }
  if {!$placed} {
    fail "pins: $name is not placed"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "pins: every interface on its edge, none above [setting MAX_ROUTING_LAYER]"
}

# The clock pins together in the east fifth of the south-west quarter
set quarter_width [expr {$notch_x - $die_x0}]
if {[llength $clock_x] == 5 && [tcl::mathfunc::min {*}$clock_x] > $die_x0 + 0.8 * $quarter_width} {
  pass "pins: the five clock pins within [um [expr {[tcl::mathfunc::max {*}$clock_x] - [tcl::mathfunc::min {*}$clock_x]}]] um near the quarter's east end"
} else {
  fail "pins: the clock pins are not together near the south-west quarter's east end"
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# pattern, orientation, quarter
set plan {
  *u_row_store?u_ram_a_hi?*                 R0 se
  *u_row_store?u_ram_a_lo?*                 MX se
  *u_row_store?u_ram_b_hi?*                 R0 se
  *u_row_store?u_ram_b_lo?*                 MX se
  *u_row_store?u_ram_c_hi?*                 R0 se
  *u_row_store?u_ram_c_lo?*                 MX se
  *u_prev_store?u_ram_even?*                R0 nw
  *u_prev_store?u_ram_odd?*                 MX nw
  *u_output_fetch?u_out_buffer?u_ram_even?* R0 nw
  *u_output_fetch?u_out_buffer?u_ram_odd?*  MX nw
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set core [$block getCoreArea]
set wrong 0
set boxes [dict create]
foreach {pattern orientation where} $plan {
  set found [lsearch -all -inline -glob [lmap inst $memories { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    fail "memories: [llength $found] instances match $pattern"
    incr wrong
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  dict set boxes $pattern $box
  if {[$inst getOrient] ne $orientation} {
    fail "memories: [$inst getName] is [$inst getOrient], planned $orientation"
    incr wrong
  }
  set at [quarter [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$at ne $where} {
    fail "memories: [$inst getName] in the [string toupper $at] quarter, planned [string toupper $where]"
    incr wrong
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "memories: [$inst getName] leaves the core"
    incr wrong
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "memories: [$inst getName] is not fixed"
    incr wrong
  }
}

# Columns: R0 above MX with the channel between; output buffer west of the previous field
if {[dict size $boxes] != [llength $plan] / 3} {
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}
foreach pair {a b c} {
  set upper [dict get $boxes *u_row_store?u_ram_${pair}_hi?*]
  set lower [dict get $boxes *u_row_store?u_ram_${pair}_lo?*]
  set channel [expr {([$upper yMin] - [$lower yMax]) / $dbu}]
  if {[$upper xMin] != [$lower xMin] || $channel < $row_store_channel} {
    fail "memories: row store column $pair has a [format %.1f $channel] um channel, planned $row_store_channel um"
    incr wrong
  }
}
if {[[dict get $boxes *u_row_store?u_ram_a_hi?*] xMin] > [[dict get $boxes *u_row_store?u_ram_b_hi?*] xMin] ||
    [[dict get $boxes *u_row_store?u_ram_b_hi?*] xMin] > [[dict get $boxes *u_row_store?u_ram_c_hi?*] xMin]} {
  fail "memories: row store columns are not a, b, c from west to east"
  incr wrong
}
if {[[dict get $boxes *u_output_fetch?u_out_buffer?u_ram_even?*] xMin] > [[dict get $boxes *u_prev_store?u_ram_even?*] xMin]} {
  fail "memories: the output buffer is not west of the previous-field store"
  incr wrong
}

# No overlap, corners on the manufacturing grid, every supply pin on a supply net
set grid [expr {int(round([$tech getManufacturingGrid]))}]
foreach first $memories {
  set box [$first getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "memories: [$first getName] is off the manufacturing grid"
    incr wrong
  }
  foreach second $memories {
    set other [$second getBBox]
    if {$second ne $first && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "memories: [$first getName] overlaps [$second getName]"
      incr wrong
    }
  }
  foreach iterm [$first getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        fail "memories: supply pin [[$iterm getMTerm] getName] of [$first getName] is not on a supply net"
        incr wrong
      }
    }
  }
}
if {!$wrong} {
  pass "memories: ten placed, fixed and apart as planned, R0 above MX, channels of $row_store_channel um or more, supplies connected"
}

# No Metal5 strap in the row store channel
set channel_x0 [tcl::mathfunc::min {*}[lmap pair {a b c} { [dict get $boxes *u_row_store?u_ram_${pair}_lo?*] xMin }]]
set channel_x1 [tcl::mathfunc::max {*}[lmap pair {a b c} { [dict get $boxes *u_row_store?u_ram_${pair}_lo?*] xMax }]]
set channel_y0 [[dict get $boxes *u_row_store?u_ram_a_lo?*] yMax]
set channel_y1 [[dict get $boxes *u_row_store?u_ram_a_hi?*] yMin]
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq "Metal5" &&
          [$box yMax] > $channel_y0 && [$box yMin] < $channel_y1 &&
          [$box xMax] > $channel_x0 && [$box xMin] < $channel_x1} {
        incr straps
      }
    }
  }
}
if {$straps} {
  fail "power grid: $straps Metal5 strap pieces in the row store channel"
} else {
  pass "power grid: no Metal5 strap in the row store channel"
}

# Supply pins on TopMetal1 only
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers eq "TopMetal1"} {
  pass "power grid: supply pins on TopMetal1"
} else {
  fail "power grid: supply pins on [join $supply_layers {, }], planned TopMetal1 alone"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set lowest_name [setting MIN_ROUTING_LAYER]
set highest_name [setting MAX_ROUTING_LAYER]
if {$highest_name eq "Metal5" && $lowest_name in {Metal1 Metal2}} {
  pass "routing layers: signals on $lowest_name to $highest_name, pins on Metal1 to Metal5"
} else {
  fail "routing layers: the flow routes signals on $lowest_name to $highest_name, planned Metal1 to Metal5"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Driver of a net, a dbITerm or a dbBTerm
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Domain root of a flop: the port or first cell up its clock net that is no
# buffer, inverter or clock gate
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
  return NULL
}

# Cells that pass a scan bit on: input, output and whether it inverts.
# Timing repair puts buffers and delay cells on scan paths, and design repair
# inverter pairs.
proc relay {master} {
  switch -glob -- $master {
    sg13g2_buf_* - sg13g2_dlygate* { return {A X 0} }
    sg13g2_inv_*                   { return {A Y 1} }
  }
  return {}
}

# The scan cell a net feeds through relay cells: {flop inst relays inverters},
# {latch inst ...}, {port name ...} or {} when there is none or more than one
proc scan_successor {net} {
  set found {}
  set pending [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net relays inverters
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      lassign [relay $master] input output inverts
      if {$master eq "sg13g2_sdfrbp_1" && $pin eq "SCD"} {
        lappend found [list flop $inst $relays $inverters]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend found [list latch $inst $relays $inverters]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next $relays $inverters]
        }
      } elseif {$pin eq $input} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$relays + 1}] [expr {$inverters + $inverts}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $relays $inverters]
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return {}
}

# The cell that feeds a pin through relay cells, or NULL for a port or none
proc feeding_cell {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return NULL
    }
    set cell [$driver getInst]
    set through [relay [[$cell getMaster] getName]]
    if {![llength $through]} {
      return $cell
    }
    set net [[$cell findITerm [lindex $through 0]] getNet]
  }
  return NULL
}

set flops {}
set other_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_sdfrbp_1"} {
    lappend flops $inst
  } elseif {[string match sg13g2_*df* $master]} {
    incr other_flops
  }
}
if {$other_flops} {
  fail "scan: $other_flops flops are not sg13g2_sdfrbp_1"
} else {
  pass "scan: all [llength $flops] flops are sg13g2_sdfrbp_1"
}

set lengths {}
set chained 0
set broken 0
set relayed 0
set inverting 0
set inverted_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan: scan_in\[$chain\] is not stitched"
    incr broken
    continue
  }
  set step [scan_successor [$bterm getNet]]
  set members {}
  set inverters 0
  while {[llength $step]} {
    lassign $step kind inst relays count
    incr relayed $relays
    incr inverters $count
    if {$kind eq "port" || [llength $members] > [llength $flops]} {
      break
    }
    if {$kind eq "flop"} {
      lappend members $inst
    }
    set net [[$inst findITerm Q] getNet]
    set step [expr {$net eq "NULL" ? {} : [scan_successor $net]}]
  }
  if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$chain\]"} {
    fail "scan: chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    incr broken
    continue
  }
  incr inverting $inverters
  if {$inverters % 2} {
    incr inverted_chains
  }
  lappend lengths [llength $members]
  incr chained [llength $members]
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {[clock_root $end] ne "cfg_clk"} {
      fail "scan: chain $chain starts or ends on [$end getName], which is not on the cfg_clk tree"
      incr broken
    }
    set cell [feeding_cell [$end findITerm D]]
    if {$cell ne "NULL" && ([string match sg13g2_tie* [[$cell getMaster] getName]] ||
        ([[$cell getMaster] getName] eq "sg13g2_sdfrbp_1" && [clock_root $cell] ne [clock_root $end]))} {
      fail "scan: chain $chain starts or ends on the synchronizer stage [$end getName]"
      incr broken
    }
  }
}
if {!$broken && [llength $lengths] == $chain_count} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$chained != [llength $flops]} {
    fail "scan: the chains hold $chained of [llength $flops] flops"
  } elseif {$longest - $shortest > $chain_balance * $longest} {
    fail "scan: chains of $shortest to $longest flops, more than [expr {int(100 * $chain_balance)}]% apart"
  } else {
    pass "scan: $chain_count chains of $shortest to $longest flops hold all flops, ends on cfg_clk flops"
  }
  puts "NOTE  scan: the chains pass $relayed buffers, delay cells and inverters ($inverting inverters),\
    $inverted_chains of $chain_count chains inverted end to end"
}

if {$failed} {
  puts "FLOORPLAN CHECK FAILED"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
