# ============================================================================
# macros.tcl : memory placement by data flow
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

#   channel between the two memories of a column, in um
set row_store_channel   210.0
set field_block_channel 120.0
set column_gap           60.0
# band under the notch kept for the AXI write channel
set notch_band           60.0
# share of the north-west quarter's spare width left for the video-in logic
set video_in_share        0.35

# The one memory whose instance name matches; the separator of flattened
# names is left open
proc find_memory {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 111 "Memory pattern $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# Lower-left corner on the site and row grid, rounded down in x and down or
# up in y
proc place_memory {pattern x y orientation {round_y down}} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set x0    [$core xMin]
  set y0    [$core yMin]
  set step_x [$site getWidth]
  set step_y [$site getHeight]

  set x [expr {$x0 + int(floor(($x * $dbu - $x0) / double($step_x))) * $step_x}]
  if {$round_y eq "up"} {
    set y [expr {$y0 + int(ceil(($y * $dbu - $y0) / double($step_y))) * $step_y}]
  } else {
    set y [expr {$y0 + int(floor(($y * $dbu - $y0) / double($step_y))) * $step_y}]
  }

  set inst [find_memory $pattern]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

set master [[find_memory *u_row_store?u_ram_a_lo?*] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Row store : south-east quarter, flush with the south and east core edges
# ----------------------------------------------------------------------------

# Pairs from west to east: a = slots (5, 0), b = (1, 2), c = (3, 4). Each
# column has an MX memory under an R0 memory, both with their pins on the
# shared channel, which opens west toward the lanes.
set lower_y $core_y0
set upper_y [expr {$core_y0 + $height + $row_store_channel}]
set column 0
foreach pair {c b a} {
  set x [expr {$core_x1 - ($column + 1) * $width - $column * $column_gap}]
  place_memory *u_row_store?u_ram_${pair}_lo?* $x $lower_y MX
  set upper [place_memory *u_row_store?u_ram_${pair}_hi?* $x $upper_y R0 up]
  incr column
}

set top [expr {[[$upper getBBox] yMax] / double($dbu)}]
if {$top > $notch_y - $notch_band} {
  utl::error FLW 112 "Row store reaches [format %.1f $top] um, into the band under the notch."
}

# ----------------------------------------------------------------------------
# Field memories : north-west quarter, against the north core edge
# ----------------------------------------------------------------------------

# Output buffer pair in the west column, facing the output logic; previous
# field pair in the east column, facing the temporal stage. The AXI master
# takes the rest of the width up to the notch.
set spare   [expr {$notch_x - $core_x0 - 2 * $width - $column_gap}]
set west_x  [expr {$core_x0 + $video_in_share * $spare}]
set east_x  [expr {$west_x + $width + $column_gap}]
set upper_y [expr {$core_y1 - $height}]
set lower_y [expr {$upper_y - $field_block_channel - $height}]

place_memory *u_output_fetch?u_out_buffer?u_ram_even?* $west_x $upper_y R0
place_memory *u_output_fetch?u_out_buffer?u_ram_odd?*  $west_x $lower_y MX
place_memory *u_prev_store?u_ram_even?*                $east_x $upper_y R0
place_memory *u_prev_store?u_ram_odd?*                 $east_x $lower_y MX
