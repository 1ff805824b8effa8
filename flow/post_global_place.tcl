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

# Spare flops are made ahead of the stitch, so that it chains them
source [file join $hook_dir spares.tcl]
source [file join $hook_dir scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Port buffers kept through repair
# ----------------------------------------------------------------------------

# Setup repair and the routed repair take out buffers that cost delay, port
# buffers among them (axi_arready and axi_rdata[12] lost theirs). Each port's
# one buffer is fixed, so it stays. The port net itself stays free, because a
# fixed net takes no antenna diode (18 port nets kept their violations).
# Ports that fan out widely (test_mode, scan_en) get their buffer trees
# later and are left out.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
    incr kept
  }
}
puts "port buffers fixed: $kept"
