# ============================================================================
# place_slack.tcl : worst slack of the placed block
# ============================================================================

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [open $::env(SLACK_REPORT) w]
puts $report "setup_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "hold_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
check_setup -verbose
