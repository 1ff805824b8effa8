# ============================================================================
# post_global_place.tcl : steps after global placement
# ============================================================================

set hook_dir [file dirname [info script]]

# The row store channel's partial blockage only thins global placement. The
# detailed placer treats every placement blockage as hard and would push the
# channel's cells, read registers included, out past the memories, so it is
# removed before the registers are moved onto their pins.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "partial placement blockages removed before detailed placement: $removed"

source [file join $hook_dir macro_registers.tcl]
source [file join $hook_dir scan_stitch.tcl]
