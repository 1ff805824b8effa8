# ============================================================================
# write_netlist.tcl : netlist of a stage without the scan outputs
# ============================================================================

# A saved layout, or a synthesized netlist with its libraries
if {[file extension $::env(LAYOUT_IN)] eq ".odb"} {
  read_db $::env(LAYOUT_IN)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach library $::env(SLOW_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(LAYOUT_IN)
  link_design $::env(DESIGN)
}

# The scan outputs are new logic that the RTL lacks, so they are taken off
# the netlists that are compared in functional mode
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    # The layout fixes each port net to its buffer; this session only frees it
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(LAYOUT_OUT)
