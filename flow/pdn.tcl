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

# Each strap lies in the gap between two rails, so that no rail's via stack
# to TopMetal1 meets a strap's own TopVia1 cuts. The offset is to the first
# strap's centre line, and a pair spans two row pitches.
set row_height    3.78
set strap_width   2.20
set strap_spacing [expr {$row_height - $strap_width}]
set strap_pitch   [expr {60 * $row_height}]
set pair_height   [expr {$row_height + $strap_width}]
set pair_top      [expr {$row_height + $strap_width / 2.0}]
set rows_below    [expr {int(floor(($channel_bottom - $core_y - 4.0 - $pair_top - $row_height / 2.0) / $row_height))}]
set strap_offset  [expr {fmod(($rows_below + 0.5) * $row_height, $strap_pitch)}]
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
