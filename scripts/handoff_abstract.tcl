# ============================================================================
# handoff_abstract.tcl : LEF abstract and netlist of the routed block
# ============================================================================

read_db $::env(LAYOUT_IN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# Netlist without fill and the other cells that have no signal pins
set physical {}
foreach master [lsort -unique [lmap instance [$block getInsts] { $instance getMaster }]] {
  set signal_pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical [$master getName]
  }
}
puts "netlist leaves out the cells [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# ----------------------------------------------------------------------------
# Obstructions of the L
# ----------------------------------------------------------------------------

# The notch's obstructions keep the router out of the neighbour's area and are
# taken off, or the abstract would block the notch. The database is not saved.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Metal1 to Metal5 are blocked over the L. Along the notch the pins stop one
# spacing short of its edge, where the notch's obstruction began, so the L's
# obstruction does too, or it would cover the way into them.
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer   [$tech findLayer $name]
  set spacing [$layer getSpacing]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {$notch_x - $spacing}] [$die yMax]
  odb::dbObstruction_create $block $layer [expr {$notch_x - $spacing}] [$die yMin] [$die xMax] [expr {$notch_y - $spacing}]
}

write_abstract_lef $::env(ABSTRACT_LEF)
