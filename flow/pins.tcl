# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set to_um [expr {1.0 / [$tech getDbUnitsPerMicron]}]
set die   [$block getDieArea]

set die_x0  [expr {[$die xMin] * $to_um}]
set die_y0  [expr {[$die yMin] * $to_um}]
set die_x1  [expr {[$die xMax] * $to_um}]
set die_y1  [expr {[$die yMax] * $to_um}]
set notch_x [expr {($die_x0 + $die_x1) / 2}]
set notch_y [expr {($die_y0 + $die_y1) / 2}]

# AXI pins stay within this distance of the notch's inner corner
set axi_reach 800.0
set edge_margin 20.0

# Ports in the order given, each bus from bit 0 up
proc port_list {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit] && [string match $pattern $base]} {
        lappend found [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Spread pins evenly from (x0, y0) to (x1, y1) on a layer's tracks. The pin
# reaches depth um into the block from the edge on the given side, or starts
# the layer's spacing short of it on the notch's edges, whose obstruction
# begins at the edge itself.
proc place_pin_row {names layer_name side x0 y0 x1 y1 {setback 0}} {
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  set depth 1.0
  if {$setback} {
    set setback [expr {[$layer getSpacing] / double([$tech getDbUnitsPerMicron])}]
  }
  set count [llength $names]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {$side in {west east}} {
    set pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  } else {
    set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  }
  set pitch [expr {$pitch / double([$tech getDbUnitsPerMicron])}]

  set index 0
  foreach name $names {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    switch $side {
      west  { set y [expr {round($y / $pitch) * $pitch}]; set x [expr {$x + $setback + $depth / 2}]; set size [list $depth $width] }
      east  { set y [expr {round($y / $pitch) * $pitch}]; set x [expr {$x - $setback - $depth / 2}]; set size [list $depth $width] }
      south { set x [expr {round($x / $pitch) * $pitch}]; set y [expr {$y + $setback + $depth / 2}]; set size [list $width $depth] }
      north { set x [expr {round($x / $pitch) * $pitch}]; set y [expr {$y - $setback - $depth / 2}]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
    incr index
  }
}

# ----------------------------------------------------------------------------
# Video in : west edge of the north-west quarter
# ----------------------------------------------------------------------------

place_pin_row [port_list {vin_sol vin_sof vin_valid vin_data}] Metal3 west \
  $die_x0 [expr {$notch_y + $edge_margin}] $die_x0 [expr {$die_y1 - $edge_margin}]

# ----------------------------------------------------------------------------
# AXI4 : inner edges of the notch, near its corner
# ----------------------------------------------------------------------------

# Read channels on the notch's west edge, from the corner northward
place_pin_row [port_list {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst
                          axi_arcache axi_arprot axi_rvalid axi_rready axi_rid axi_rlast axi_rresp axi_rdata}] \
  Metal3 east $notch_x [expr {$notch_y + $edge_margin}] $notch_x [expr {$notch_y + $axi_reach}] 1

# Write channels on the notch's south edge, from the corner eastward
place_pin_row [port_list {axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
                          axi_awcache axi_awprot axi_wvalid axi_wready axi_wlast axi_wstrb axi_wdata
                          axi_bvalid axi_bready axi_bid axi_bresp}] \
  Metal2 north [expr {$notch_x + $edge_margin}] $notch_y [expr {$notch_x + $axi_reach}] $notch_y 1

# ----------------------------------------------------------------------------
# South edge of the south-west quarter
# ----------------------------------------------------------------------------

# Shares of the quarter's width, west to east; the clocks sit near its east end
set south_groups {
  {cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata}                  0.04 0.36
  {vout_de vout_hsync vout_vsync vout_field vout_data}                  0.38 0.50
  {test_mode scan_en scan_in scan_out}                                  0.52 0.70
  {rst_cfg_n rst_vin_n rst_vout_n rst_mem_n rst_core_n}                 0.72 0.80
  {cfg_clk vin_clk vout_clk mem_clk core_clk}                           0.84 0.90
}
set quarter [expr {$notch_x - $die_x0}]
foreach {patterns from to} $south_groups {
  place_pin_row [port_list $patterns] Metal2 south \
    [expr {$die_x0 + $from * $quarter}] $die_y0 [expr {$die_x0 + $to * $quarter}] $die_y0
}
