# ============================================================================
# write_netlist.tcl : whole netlist of a saved layout for simulation
# ============================================================================

read_db $::env(LAYOUT_IN)
write_verilog $::env(LAYOUT_OUT)
