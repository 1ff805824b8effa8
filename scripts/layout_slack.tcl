# ============================================================================
# layout_slack.tcl : worst slack of a layout at one corner
# ============================================================================

# One corner a session, as sign-off times them
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)

# Port budgets count from the mean clock arrival once the tree is built
set routed [expr {$::env(LAYOUT_PARASITICS) eq "spef"}]
set ::clock_tree_built $routed
read_sdc $::env(LAYOUT_SDC)

# Parasitics: the flow's extracted SPEF after routing, estimates before. An
# extraction within this session read hold misses of up to 0.37 ns at the
# memory address pins that neither the SPEF nor sign-off's timing shows.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# Figures
set report [open $::env(SLACK_REPORT) w]
puts $report "setup_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "hold_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
check_setup -verbose
