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
# Row store channel at half density
# ----------------------------------------------------------------------------

# The channel holds the read registers and the 256-bit bus, and its Metal2 to
# Metal5 tracks are nearly all needed, so cells there are kept sparse
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {[string match *u_row_store?u_ram_?_lo?* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend lower [$inst getBBox]
  }
  if {[string match *u_row_store?u_ram_?_hi?* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend upper [$inst getBBox]
  }
}
set x0 [tcl::mathfunc::min {*}[lmap box $lower { $box xMin }]]
set x1 [tcl::mathfunc::max {*}[lmap box $lower { $box xMax }]]
set y0 [tcl::mathfunc::max {*}[lmap box $lower { $box yMax }]]
set y1 [tcl::mathfunc::min {*}[lmap box $upper { $box yMin }]]
create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }] -max_density 50
