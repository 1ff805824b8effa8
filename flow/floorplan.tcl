# ============================================================================
# floorplan.tcl : L outline, notch keep-out and scan flop swap
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# Notch: the north-east quarter of the bounding box
set notch_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y  [expr {([$die yMin] + [$die yMax]) / 2}]
set notch_x1 [$die xMax]
set notch_y1 [$die yMax]

# ----------------------------------------------------------------------------
# Rows stop at the notch
# ----------------------------------------------------------------------------

# The TopMetal1 straps stop one spacing short of the notch, too short to
# enclose a via stack on a rail within 4 um of it. The row under such a rail
# stops at the notch as well, or the rail would be fed from the west end
# alone (VSS drop of 5.3 mV in run 11, against 0.8 mV on VDD).
set rail_clearance [expr {4 * [$tech getDbUnitsPerMicron]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y - $rail_clearance || [$box xMax] <= $notch_x} {
    continue
  }
  set site       [$row getSite]
  set site_width [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($notch_x - $row_x) / $site_width}]
  set name        [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites $site_width
  }
}

# ----------------------------------------------------------------------------
# Placement blockage and routing obstructions
# ----------------------------------------------------------------------------

set to_um [expr {1.0 / [$tech getDbUnitsPerMicron]}]
create_blockage -region [list [expr {$notch_x * $to_um}] [expr {$notch_y * $to_um}] \
                              [expr {$notch_x1 * $to_um}] [expr {$notch_y1 * $to_um}]]

# Metal1 to TopMetal1 belong to the DRAM controller over the notch
set lowest  [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer TopMetal1] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $notch_x1 $notch_y1
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
