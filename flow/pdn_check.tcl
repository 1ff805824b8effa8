# ============================================================================
# pdn_check.tcl : supply connection check after the grid
# ============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}
