# ============================================================================
# place.tcl : placement settings
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Test clock muxes beside their clock pins
# ----------------------------------------------------------------------------

# Each mux sits in the first row over its pin, so that cfg_clk reaches every
# domain root at nearly the same time in shift. The core root gate follows
# its mux.
set site  [[lindex [$block getRows] 0] getSite]
set row_y [[$block getCoreArea] yMin]
foreach {clock cells} {
  core_clk {*u_core_clk_mux?* *u_core_root_gate?*}
  vin_clk  {*u_vin_clk_mux?*}
  vout_clk {*u_vout_clk_mux?*}
  mem_clk  {*u_mem_clk_mux?*}
} {
  set pin [[$block findBTerm $clock] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach pattern $cells {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set x [expr {($x / [$site getWidth]) * [$site getWidth]}]
      $inst setOrient R0
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth] + 2 * [$site getWidth]}]
    }
  }
}

# ----------------------------------------------------------------------------
# Memory channels kept sparse
# ----------------------------------------------------------------------------

# Each channel between two rows of memories faces their pins. The row store
# channel holds the read registers and the 256-bit bus, and the field block
# channel the output buffer and previous-field words, so their Metal2 to
# Metal5 tracks are nearly all needed. At half density the lanes' tensor
# logic still filled the row store channel and reached the band above the
# row store through the column gaps (run 15), so both are held to a quarter.
proc memory_channel {lower_pattern upper_pattern} {
  set lower {}
  set upper {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $lower_pattern [$inst getName]]} {
      lappend lower [$inst getBBox]
    }
    if {[string match $upper_pattern [$inst getName]]} {
      lappend upper [$inst getBBox]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [tcl::mathfunc::min {*}[lmap box $lower { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $lower { $box xMax }]]
  set y0 [tcl::mathfunc::max {*}[lmap box $lower { $box yMax }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $upper { $box yMin }]]
  create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }] -max_density 25
}

memory_channel *u_row_store?u_ram_?_lo?* *u_row_store?u_ram_?_hi?*
memory_channel *u_ram_odd?u_macro *u_ram_even?u_macro

# ----------------------------------------------------------------------------
# Field control beside the window feed
# ----------------------------------------------------------------------------

# Field control's row counters decide, each cycle, which rows the window feed
# may read. Left free, its flops follow the configuration copies to the
# south-west corner, 2.7 mm from the feed above the row store (runs 6 and 13).
# A region at the west end of the upper row store memories holds them within
# reach of both. The feed itself stays free: held at the channel mouth, its
# read bus from the east column failed by 3 to 4.5 ns (runs 7 and 16).
set memory_a {}
foreach inst [$block getInsts] {
  if {[string match *u_row_store?u_ram_a_hi?* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set memory_a [$inst getBBox]
  }
}
set region_reach [expr {400 * $dbu}]
set region [odb::dbRegion_create $block field_control_region]
odb::dbBox_create $region [expr {[$memory_a xMin] - $region_reach}] [$memory_a yMax] \
  [expr {[$memory_a xMin] + $region_reach}] [expr {[$memory_a yMax] + $region_reach}]
set group [odb::dbGroup_create $region field_control_group]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_field_control.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "field control region: $members cells"
