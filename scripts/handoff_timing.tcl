# ============================================================================
# handoff_timing.tcl : timing model of the routed block, one mode and corner
# ============================================================================

# One corner a session: with several loaded, the fast model would take the
# slow corner's delays
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# The mode's constraints as they resolve on this layout
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  write_sdc $::env(SDC_OUT)
}

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(DESIGN) $::env(MODEL_OUT)
