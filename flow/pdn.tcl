# ============================================================================
# pdn.tcl : power grid of the L and the memories
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and TopMetal1 straps
# ----------------------------------------------------------------------------

# The TopMetal1 straps run south to north and are the block's supply pins;
# TopMetal2 belongs to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Metal5 straps
# ----------------------------------------------------------------------------

# Metal5 runs parallel to the rails, so its straps form a grid of their own.
# No pair may cross the row store channel, which needs every Metal5 track:
# the pitch exceeds the channel and one pair lies just south of it.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set channel_bottom {}
set channel_top    {}
foreach inst [$block getInsts] {
  if {![string match *u_row_store?u_ram_a_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set channel_bottom [expr {[$box yMax] / double($dbu)}]
  } else {
    set channel_top [expr {[$box yMin] / double($dbu)}]
  }
}

set strap_width   2.20
set strap_spacing 2.00
set strap_pitch   226.80
set pair_height   [expr {2 * $strap_width + $strap_spacing}]
set strap_offset  [expr {fmod($channel_bottom - $core_y - $pair_height - 4.0, $strap_pitch)}]
if {$strap_pitch < $channel_top - $channel_bottom + $pair_height + 4.0} {
  utl::error FLW 121 "Metal5 strap pitch $strap_pitch um is too short to clear the row store channel."
}

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe  -grid straps -layer Metal5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Metal5 stripes cross the memories' upright Metal4 supply pins. Counted from
# the pin edge, the first lies over the short VDD! pins there.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe  -grid memory -layer Metal5 -width 2.20 -pitch 40.00 -offset 10.00
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
