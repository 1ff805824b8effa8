# ============================================================================
# pdn_notch.tcl : supply straps clear of the notch, then the grid check
# ============================================================================

# The grid ends each TopMetal1 strap under the notch 1.25 um short of the
# notch's obstruction, against a spacing of 1.64 um, to enclose the via
# stack on the last rail. That stack goes, the rail keeps its stacks further
# west, and the straps stop one spacing short of the notch.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set die     [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set top     [$tech findLayer TopMetal1]
set limit   [expr {$notch_y - [$top getSpacing]}]
set reach   [expr {$limit - 2 * [$tech getDbUnitsPerMicron]}]

set trimmed 0
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] < $notch_x || [$sbox yMax] <= $limit} {
        continue
      }
      if {[$sbox isVia]} {
        if {[$sbox yMin] > $reach} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      } elseif {[$sbox getTechLayer] eq $top && [$sbox yMin] < $limit} {
        set box [$sbox getBox]
        set shape [$sbox getWireShapeType]
        set direction [$sbox getDirection]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $top [$box xMin] [$box yMin] [$box xMax] $limit $shape $direction
        incr trimmed
      } elseif {[$sbox getWireShapeType] eq "DRCFILL" && [$sbox yMin] > $reach} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
# The straps are also the block's supply pins
set pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set moved 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set y_max [$box yMax]
        if {$layer eq $top && [$box xMin] >= $notch_x && $y_max > $limit} {
          set y_max $limit
          set moved 1
        }
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] $y_max]
      }
      if {!$moved} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr pins
    }
  }
}
puts "supply shapes under the notch: $trimmed straps and $pins pins shortened, $removed vias and patches removed"

source [file join [file dirname [info script]] pdn_check.tcl]
