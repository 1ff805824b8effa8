# ============================================================================
# layout_picture.tcl : picture of a placed or routed layout
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
# LAYOUT_DEF is a copy without the power grid, which would hide the cells
read_def $::env(LAYOUT_DEF)

# um a pixel: 10 by default, about 500 pixels across the 5 mm outline
set resolution 10
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
# PICTURE_AREA, x0 y0 x1 y1 in um, gives a close view
set options {}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
