# ============================================================================
# check_route.tcl : router DRC count and unrouted nets
# ============================================================================

read_db $::env(LAYOUT_IN)

# The router's rule check on the final database, unless a report is given
if {[info exists ::env(DRC_RUN)] && $::env(DRC_RUN)} {
  drt::check_drc -output_file $::env(DRC_REPORT)
}
if {![file exists $::env(DRC_REPORT)]} {
  puts "FAIL router DRC report $::env(DRC_REPORT) is missing"
  exit 1
}
set violations 0
set stream [open $::env(DRC_REPORT)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $stream

# A signal net with two or more pins and no wire is unrouted
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net [$net getName]"
    }
  }
}

puts "drc_violations $violations"
puts "unrouted_nets $unrouted"
if {$violations > 0 || $unrouted > 0} {
  puts "FAIL routed layout has $violations router DRC violations and $unrouted unrouted nets"
  exit 1
}
puts "PASS no router DRC violation and no unrouted net"
