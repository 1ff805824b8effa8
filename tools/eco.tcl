# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# The last misses are repaired on extracted parasitics, with rerouting of the
# touched nets; laypnr's repair_routed_timing does the rounds of extraction,
# repair and routing. Each run loads one corner, as sign-off times them:
# with both loaded, hold repair judged the fast corner alone and left the
# memories' 0.8 ns slow-corner hold at their address pins short by 0.37 ns.

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
repair_routed_timing \
  -hold_margin  $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args   [list -droute_end_iter 64]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(LAYOUT_OUT)
