# ============================================================================
# spares.tcl : spare cell groups in tiles of the L
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set tile_size      [expr {250 * $dbu}]
set face_depth     [expr {60 * $dbu}]
set channel_margin [expr {40 * $dbu}]
set edge_margin    [expr {2 * $dbu}]
set cluster_width  [expr {24 * $dbu}]
set room_share     0.10
set fix_cells_min  25
set tie_fanout     8

# Group of a tile in the order in which a small tile drops them from the end
set group_cells {
  inv   sg13g2_inv_1   nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 mux2 sg13g2_mux2_1
  inv   sg13g2_inv_1   nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  inv   sg13g2_inv_1   nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 mux2 sg13g2_mux2_1
  inv   sg13g2_inv_1   nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
}
set flop_master sg13g2_sdfrbp_1
set flop_count  2

# Units whose fixes the flops serve, and field control's region
set fix_units {
  u_field_control.* u_window_feed.* u_temporal.* u_field_writer.*
  u_cfg.* u_core_config.* u_mem_config.* u_vout_config.*
}
set row_store_cells u_row_store.*
set fix_region [$block findRegion field_control_region]
if {$fix_region eq "NULL" || ![llength [$fix_region getGroups]]} {
  utl::error FLW 140 "Spares: field_control_region or its group is missing."
}
set fix_group [lindex [$fix_region getGroups] 0]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

proc input_count {name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1}
}

proc inside {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1}
}

# Pieces of an interval list left after cutting out [cut0, cut1)
proc cut_intervals {intervals cut0 cut1} {
  set left {}
  foreach piece $intervals {
    lassign $piece x0 x1
    if {$cut1 <= $x0 || $cut0 >= $x1} {
      lappend left $piece
      continue
    }
    if {$cut0 > $x0} {
      lappend left [list $x0 $cut0]
    }
    if {$cut1 < $x1} {
      lappend left [list $cut1 $x1]
    }
  }
  return $left
}

# ----------------------------------------------------------------------------
# Keep-outs: memory pin faces and the channels between them
# ----------------------------------------------------------------------------

# A face is a side of the memory that its signal pins touch
set memories {}
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set mx0 [$box xMin]
  set my0 [$box yMin]
  set mx1 [$box xMax]
  set my1 [$box yMax]
  set faces {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - $my0 < $dbu} { lappend faces bottom }
    if {$my1 - [$pin yMax] < $dbu} { lappend faces top }
    if {[$pin xMin] - $mx0 < $dbu} { lappend faces left }
    if {$mx1 - [$pin xMax] < $dbu} { lappend faces right }
  }
  set faces [lsort -unique $faces]
  lappend memories [list $mx0 $my0 $mx1 $my1 $faces]
  foreach face $faces {
    switch $face {
      bottom { lappend keep_outs [list [expr {$mx0 - $channel_margin}] [expr {$my0 - $face_depth}] [expr {$mx1 + $channel_margin}] $my0] }
      top    { lappend keep_outs [list [expr {$mx0 - $channel_margin}] $my1 [expr {$mx1 + $channel_margin}] [expr {$my1 + $face_depth}]] }
      left   { lappend keep_outs [list [expr {$mx0 - $face_depth}] [expr {$my0 - $channel_margin}] $mx0 [expr {$my1 + $channel_margin}]] }
      right  { lappend keep_outs [list $mx1 [expr {$my0 - $channel_margin}] [expr {$mx1 + $face_depth}] [expr {$my1 + $channel_margin}]] }
    }
  }
}

# The whole gap between a pin face and the memory facing it, which takes
# in the row store channel
foreach upper $memories {
  lassign $upper ux0 uy0 ux1 uy1 upper_faces
  if {"bottom" ni $upper_faces} {
    continue
  }
  foreach lower $memories {
    lassign $lower lx0 ly0 lx1 ly1 lower_faces
    if {"top" ni $lower_faces || $ly1 > $uy0 || $lx1 <= $ux0 || $ux1 <= $lx0} {
      continue
    }
    lappend keep_outs [list [expr {min($ux0, $lx0) - $channel_margin}] $ly1 \
                            [expr {max($ux1, $lx1) + $channel_margin}] $uy0]
  }
}

# Lowest edge of the row store's upper memories, the top of its channel
set channel_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_row_store.*_hi.* [$inst getName]]} {
    lappend channel_top [[$inst getBBox] yMin]
  }
}
if {![llength $channel_top]} {
  utl::error FLW 141 "Spares: no row store memory found."
}
set channel_top [tcl::mathfunc::min {*}$channel_top]

# ----------------------------------------------------------------------------
# Free row length and cell area by tile
# ----------------------------------------------------------------------------

# Tiles start at the die's corner, so that the notch's west edge is a tile edge
set die [$block getDieArea]
set columns [expr {([$die xMax] - [$die xMin] + $tile_size - 1) / $tile_size}]
set tile_rows [expr {([$die yMax] - [$die yMin] + $tile_size - 1) / $tile_size}]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x      [[$block getCoreArea] xMin]

# Row pieces clear of the keep-outs, by tile and row height
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set tile_row [expr {($y0 - [$die yMin]) / $tile_size}]
  if {($y1 - 1 - [$die yMin]) / $tile_size != $tile_row} {
    continue
  }
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$ky0 < $y1 && $y0 < $ky1} {
      set intervals [cut_intervals $intervals $kx0 $kx1]
    }
  }
  foreach piece $intervals {
    lassign $piece x0 x1
    for {set column [expr {($x0 - [$die xMin]) / $tile_size}]} {$column < $columns} {incr column} {
      set tx0 [expr {[$die xMin] + $column * $tile_size}]
      set tx1 [expr {$tx0 + $tile_size}]
      if {$tx0 >= $x1} {
        break
      }
      set px0 [expr {max($x0, $tx0)}]
      set px1 [expr {min($x1, $tx1)}]
      if {$px1 > $px0} {
        dict lappend pieces "$column $tile_row" [list $y0 $px0 $px1]
      }
    }
  }
}

# Cells by the tile of their centre: area in free rows, and fix unit count
set used [dict create]
set fix_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key "[expr {($x - [$die xMin]) / $tile_size}] [expr {($y - [$die yMin]) / $tile_size}]"
  set kept 1
  foreach keep_out $keep_outs {
    if {[overlaps $keep_out $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
      set kept 0
      break
    }
  }
  if {$kept} {
    dict set used $key [expr {[value_or $used $key 0.0] + [$master getWidth] * double([$master getHeight])}]
  }
  set name [$inst getName]
  set fix 0
  foreach pattern $fix_units {
    if {[string match $pattern $name]} {
      set fix 1
      break
    }
  }
  if {!$fix && [string match $row_store_cells $name] && $y >= $channel_top} {
    set fix 1
  }
  if {$fix} {
    dict incr fix_cells $key
  }
}

set region_boxes {}
foreach boundary [$fix_region getBoundaries] {
  lappend region_boxes [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
}

# ----------------------------------------------------------------------------
# Core clock, scan enable and masters
# ----------------------------------------------------------------------------

# The flops take the root-gated core clock, the clock of the core units,
# so that the stitcher puts them in the core's part of the chains and the
# shift test loads and unloads them through the root gate held open
set core_clock NULL
foreach inst [$block getInsts] {
  if {[string match *u_core_root_gate?* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set core_clock [[$inst findITerm GCLK] getNet]
  }
}
if {$core_clock eq "NULL"} {
  utl::error FLW 142 "Spares: the core root gate or its clock net is missing."
}
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_area [master_area sg13g2_tielo]
set flop_area [master_area $flop_master]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Free row length for the cluster's upper rows above an anchor
proc cluster_fits {free x y height row_height width margin} {
  for {set level 1} {$level < $height} {incr level} {
    set found 0
    foreach piece [value_or $free [expr {$y + $level * $row_height}] {}] {
      lassign $piece x0 x1
      if {$x0 + $margin <= $x && $x + $width + $margin <= $x1} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Cells of a tile as rows of the cluster, each row no wider than the cluster
proc cluster_rows {cells width} {
  set rows {}
  set row {}
  set used 0
  foreach cell $cells {
    lassign $cell name master
    set cell_width [[[ord::get_db] findMaster $master] getWidth]
    if {[llength $row] && $used + $cell_width > $width} {
      lappend rows $row
      set row {}
      set used 0
    }
    lappend row $cell
    incr used $cell_width
  }
  if {[llength $row]} {
    lappend rows $row
  }
  return $rows
}

set logic_total 0
set flop_total  0
set tie_total   0
set spare_area  0.0
set tiles_used  0
set flop_tiles  0
set trimmed     {}
set skipped     0
set by_type [dict create]

for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column $tile_row"
    if {![dict exists $pieces $key]} {
      incr skipped
      continue
    }
    set tx0 [expr {[$die xMin] + $column * $tile_size}]
    set ty0 [expr {[$die yMin] + $tile_row * $tile_size}]
    set centre_x [expr {$tx0 + $tile_size / 2}]
    set centre_y [expr {$ty0 + $tile_size / 2}]

    # Free room: rows clear of keep-outs less the cells already on them
    set row_area 0.0
    set free [dict create]
    foreach piece [dict get $pieces $key] {
      lassign $piece y x0 x1
      set row_area [expr {$row_area + ($x1 - $x0) * double($row_height)}]
      dict lappend free $y [list $x0 $x1]
    }
    set room [expr {$row_area - [value_or $used $key 0.0]}]
    set budget [expr {$room_share * $room}]

    # Flops where the fix units hold cells or field control's region lies
    set prefix [format "spare_%02d_%02d" $column $tile_row]
    set want_flops [expr {[value_or $fix_cells $key 0] >= $fix_cells_min}]
    foreach region_box $region_boxes {
      if {[overlaps $region_box $centre_x $centre_y [expr {$centre_x + 1}] [expr {$centre_y + 1}]]} {
        set want_flops 1
      }
    }
    set cells {}
    set flops {}
    if {$want_flops && $budget >= $flop_count * $flop_area + $tie_area} {
      for {set index 0} {$index < $flop_count} {incr index} {
        lappend flops [list ${prefix}_sdfrbp_$index $flop_master]
      }
      set budget [expr {$budget - $flop_count * $flop_area - $tie_area}]
    }
    set counts [dict create]
    set inputs 0
    foreach {type master} $group_cells {
      set cell_inputs [input_count $master]
      set cost [expr {[master_area $master] + $cell_inputs * $tie_area / $tie_fanout}]
      if {$cost > $budget} {
        break
      }
      set budget [expr {$budget - $cost}]
      incr inputs $cell_inputs
      set index [value_or $counts $type 0]
      dict set counts $type [expr {$index + 1}]
      lappend cells [list ${prefix}_${type}_$index $master $type]
    }
    if {![llength $cells] && ![llength $flops]} {
      incr skipped
      continue
    }

    # Low ties for the logic inputs, one high tie for the flops' reset and D
    set lows [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
    set layout_lows {}
    for {set index 0} {$index < $lows} {incr index} {
      lappend layout_lows [list ${prefix}_tielo_$index sg13g2_tielo]
    }
    set layout_flops $flops
    if {[llength $flops]} {
      lappend layout_flops [list ${prefix}_tiehi_0 sg13g2_tiehi]
    }
    set rows [concat [cluster_rows [concat $layout_lows [lmap cell $cells { lrange $cell 0 1 }]] $cluster_width] \
                     [cluster_rows $layout_flops $cluster_width]]

    # Anchor: the spot nearest the tile's centre where every row of the
    # cluster finds free row length, wholly in or out of field control's
    # region. Each piece is tried at the centre and beside the region's
    # edges.
    set height [llength $rows]
    set best {}
    foreach y [dict keys $free] {
      foreach piece [dict get $free $y] {
        lassign $piece x0 x1
        set low  [expr {$x0 + $edge_margin}]
        set high [expr {$x1 - $edge_margin - $cluster_width}]
        if {$high < $low} {
          continue
        }
        set tries [list [expr {$centre_x - $cluster_width / 2}]]
        foreach region_box $region_boxes {
          lassign $region_box rx0 ry0 rx1 ry1
          lappend tries [expr {$rx0 - $edge_margin - $cluster_width}] [expr {$rx0 + $edge_margin}] \
                        [expr {$rx1 - $edge_margin - $cluster_width}] [expr {$rx1 + $edge_margin}]
        }
        foreach x $tries {
          set x [expr {min(max($x, $low), $high)}]
          set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
          if {$x > $high || ![cluster_fits $free $x $y $height $row_height $cluster_width $edge_margin]} {
            continue
          }
          set cx1 [expr {$x + $cluster_width}]
          set cy1 [expr {$y + $height * $row_height}]
          set region_state out
          foreach region_box $region_boxes {
            if {[inside $region_box $x $y $cx1 $cy1]} {
              set region_state in
            } elseif {[overlaps $region_box $x $y $cx1 $cy1]} {
              set region_state straddles
            }
          }
          if {$region_state eq "straddles"} {
            continue
          }
          set distance [expr {hypot($x + $cluster_width / 2 - $centre_x, $y + $height * $row_height / 2 - $centre_y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y [expr {$region_state eq "in"}]]
          }
        }
      }
    }
    if {![llength $best]} {
      incr skipped
      continue
    }
    lassign $best distance anchor_x anchor_y in_region
    if {[llength $cells] < [llength $group_cells] / 2} {
      lappend trimmed "$column,$tile_row:[llength $cells]"
    }

    # Instances, row by row from the anchor
    set made {}
    set level 0
    foreach row $rows {
      set x $anchor_x
      set y [expr {$anchor_y + $level * $row_height}]
      foreach cell $row {
        lassign $cell name master
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$in_region} {
          $fix_group addInst $inst
        }
        dict set made $name $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        set spare_area [expr {$spare_area + [master_area $master]}]
      }
      incr level
    }

    # Logic inputs on the low ties, at most the fanout limit on each
    set load 0
    set tie_nets {}
    foreach cell $cells {
      lassign $cell name master type
      set inst [dict get $made $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set tie_index [expr {$load / $tie_fanout}]
        set net_name ${prefix}_low_$tie_index
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
          set tie [dict get $made ${prefix}_tielo_$tie_index]
          [$tie findITerm L_LO] connect $net
          $tie setDoNotTouch 1
          lappend tie_nets $net
          incr tie_total
        }
        $iterm connect $net
        incr load
      }
      $inst setDoNotTouch 1
      dict incr by_type $type
      incr logic_total
    }

    # Flops: reset and D high, clock and scan enable of the core; the
    # stitcher joins them into the chains. The flops stay free of
    # dont_touch, which would stop the tree builder at their clock pins.
    if {[llength $flops]} {
      set high [odb::dbNet_create $block ${prefix}_high]
      set tie [dict get $made ${prefix}_tiehi_0]
      [$tie findITerm L_HI] connect $high
      $tie setDoNotTouch 1
      lappend tie_nets $high
      incr tie_total
      foreach cell $flops {
        set flop [dict get $made [lindex $cell 0]]
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm D] connect $high
        [$flop findITerm CLK] connect $core_clock
        [$flop findITerm SCE] connect $scan_enable
        incr flop_total
      }
      incr flop_tiles
    }

    # Tie nets kept last, since a dont_touch net takes no new pin
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr tiles_used
  }
}

if {!$tiles_used || !$flop_tiles} {
  utl::error FLW 143 "Spares: $tiles_used tiles with spares, $flop_tiles with flops."
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set to_um2 [expr {1.0 / ($dbu * $dbu)}]
utl::info FLW 144 [format "Spares: %d logic cells in %d tiles (%s), %d flops in %d tiles, %d tie cells, %.0f um2, %.2f%% of the standard-cell area." \
  $logic_total $tiles_used [join [lmap {type count} $by_type { string cat $type " " $count }] {, }] \
  $flop_total $flop_tiles $tie_total [expr {$spare_area * $to_um2}] [expr {100.0 * $spare_area / $cell_area}]]
if {![llength $trimmed]} {
  set trimmed none
}
utl::info FLW 145 "Spares: $skipped tiles without room; partial groups (column,row:cells): [join $trimmed { }]"
