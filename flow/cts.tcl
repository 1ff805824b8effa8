# ============================================================================
# cts.tcl : clock trees, constraints on them, then timing repair
# ============================================================================

# Clock wires are estimated on the layers that global routing gives them
# (global_route.tcl). With the default layers the far branches read 0.09 ns
# later, which set the balancing aim late and padded every near branch to it.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Each branch is padded for 85% of what it lacks, since the placement's
# wire estimate reads the trees later than the routed layout does (2.66
# against 2.57 ns at the latest flop in shift)
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::run 0.85
source [file join [file dirname [info script]] clock_tree.tcl]

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before any repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Setup repair otherwise takes out tree buffers for useful skew, which left
# clock nets with 47 sinks and 1.27 ns of core skew; the tree stays as built
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "clock tree cells kept from repair: $kept"

repair_timing_helper
detailed_placement
