# ============================================================================
# clock_report.tcl : clock insertion, skew and fanout per domain
# ============================================================================

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  # Without extraction: the wire estimate of the placement, or of the global
  # route where the database holds one (LAYOUT_ESTIMATE=global_routing)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(LAYOUT_ESTIMATE)] && $::env(LAYOUT_ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set mode $::env(CLOCK_MODE)
if {$mode ni {func shift}} {
  error "CLOCK_MODE must be func or shift, not $mode"
}
set domains {core_clk vin_clk vout_clk mem_clk cfg_clk}

# ----------------------------------------------------------------------------
# Clock tree walk
# ----------------------------------------------------------------------------

# cfg_clk reaches every test clock mux on A1. The walk stops there, so that
# each domain keeps only the tree behind its own port and mux.
set test_inputs {}
foreach pin [get_pins -quiet *_clk_mux.u_mux/A1] {
  dict set test_inputs [get_full_name $pin] 1
}

set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}

# Sinks as {pin kind}, the load count of every net from the port on, and
# the leaf clock gates with the sinks behind them. The core root gate stops
# the whole core domain and is not counted as a leaf gate.
proc walk_tree {port} {
  global test_inputs latch_pins
  set sinks {}
  set fanout {}
  set gated_nets {}
  set leaf_gates {}
  set gated_sinks 0
  set nets [get_nets -of_objects [get_ports $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set net_name [get_full_name $net]
      if {[dict exists $fanout $net_name]} continue
      set behind_gate [dict exists $gated_nets $net_name]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      dict set fanout $net_name [llength $loads]
      if {[get_property $net wire_capacitance] <= 0.0} {
        lappend ::bare_nets $net_name
      }

      foreach pin $loads {
        set pin_name [get_full_name $pin]
        if {[dict exists $test_inputs $pin_name]} continue
        set instance [$pin instance]
        set cell [get_lib_cells -of_objects $instance]
        set clock_pin [get_property $pin is_clock]
        set leaf_gate [expr {[get_property $cell is_clock_gate] && $clock_pin
                             && ![string match *u_core_root_gate* [get_full_name $instance]]}]
        if {[get_property $cell is_memory]} {
          if {$clock_pin} { lappend sinks $pin sram }
        } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
          if {$clock_pin} {
            lappend sinks $pin [expr {[dict exists $latch_pins $pin_name] ? "latch" : "flop"}]
            if {$behind_gate} {
              incr gated_sinks
            }
          }
        } elseif {![get_property $cell is_clock_gate] || $clock_pin} {
          if {$leaf_gate} {
            dict set leaf_gates [get_full_name $instance] 1
          }
          foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            foreach next_net [get_nets -quiet -of_objects $output] {
              lappend next $next_net
              if {$behind_gate || $leaf_gate} {
                dict set gated_nets [get_full_name $next_net] 1
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return [list $sinks $fanout [dict size $leaf_gates] $gated_sinks]
}

# Midway, early and late arrival of the clock's rising source edge, or an
# empty list where the pin has none. An inverting branch turns the source rise
# into a fall at the pin, which is then the earlier of the two.
proc arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e6 && abs($late) < 1e6} {
      lappend times [expr {($early + $late) / 2.0}] $early $late
    }
  }
  if {![llength $times]} {
    return {}
  }
  if {[llength $times] == 6 && [lindex $times 3] < [lindex $times 0]} {
    return [lrange $times 3 5]
  }
  return [lrange $times 0 2]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Figures per domain
# ----------------------------------------------------------------------------

set bare_nets {}
set arrivals {}
set rows {}
set sram_rows {}
set all_sinks {}
set all_flops {}
set compare {}
set gated_rows {}
foreach domain $domains {
  set clock [expr {$mode eq "shift" ? "cfg_clk" : $domain}]
  lassign [walk_tree $domain] sinks fanout gate_count gated_count
  lappend gated_rows [list $domain $gate_count $gated_count]

  set count [dict create flop 0 latch 0 sram 0]
  set unclocked 0
  set times {}
  set flop_times {}
  set early_least {}
  set late_most {}
  set slew 0.0
  set sram_pins {}
  foreach {pin kind} $sinks {
    dict incr count $kind
    set found [arrival $pin]
    if {![llength $found] || $clock ni [lmap one [get_property $pin clocks] {get_name $one}]} {
      incr unclocked
      continue
    }
    lassign $found time early late
    dict set arrivals [get_full_name $pin] $time
    lappend times $time
    lappend early_least $early
    lappend late_most $late
    if {$kind eq "flop"} {
      lappend flop_times $time
    }
    if {$kind eq "sram"} {
      lappend sram_pins $pin
    }
    set slew [tcl::mathfunc::max $slew [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  lappend all_sinks {*}$times
  lappend all_flops {*}$flop_times

  # Memory clock pins against the registers at their inputs and outputs
  set offsets {}
  foreach pin $sram_pins {
    set macro [$pin instance]
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set joined {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        dict set joined [get_full_name $start] 1
      }
    }
    foreach end [get_fanout -from $outputs -endpoints_only] {
      foreach start [get_pins -quiet -of_objects [$end instance] -filter "is_register_clock == 1"] {
        dict set joined [get_full_name $start] 1
      }
    }
    set register_times {}
    foreach name [dict keys $joined] {
      set found [arrival [get_pins $name]]
      if {[llength $found]} {
        lappend register_times [lindex $found 0]
      }
    }
    set pin_time [dict get $arrivals [get_full_name $pin]]
    if {[llength $register_times]} {
      set register_mean [mean $register_times]
      set offset [expr {$pin_time - $register_mean}]
      lappend offsets $offset
      lappend sram_rows [list [get_full_name $macro] $domain [format %.3f $pin_time] [llength $register_times] \
                           [format %.3f $register_mean] [format %.3f $offset]]
    } else {
      lappend sram_rows [list [get_full_name $macro] $domain [format %.3f $pin_time] 0 - -]
    }
  }

  set largest 0
  dict for {net loads} $fanout {
    set largest [expr {max($largest, $loads)}]
  }
  if {[llength $times]} {
    set figures [list [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [mean $times]] \
                   [format %.3f [tcl::mathfunc::max {*}$times]]]
    dict set compare $domain [list [tcl::mathfunc::min {*}$early_least] [tcl::mathfunc::max {*}$late_most]]
  } else {
    set figures {- - -}
  }
  if {[llength $flop_times]} {
    lappend figures [format %.3f [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
  } else {
    lappend figures -
  }
  if {[llength $offsets]} {
    lappend figures [format %.3f [tcl::mathfunc::min {*}$offsets]] [format %.3f [tcl::mathfunc::max {*}$offsets]]
  } else {
    lappend figures - -
  }
  lappend rows [list $domain $clock [dict get $count flop] [dict get $count latch] [dict get $count sram] \
                  $unclocked {*}$figures $largest [format %.3f $slew]]
}

# A SPEF without the clock nets would leave them with pin loads alone, and
# every insertion figure far too small
if {[llength $bare_nets]} {
  error "[llength $bare_nets] clock nets have no wire parasitics, such as [lindex $bare_nets 0]"
}

# Shift clocks every domain from cfg_clk, so its spread over all flops is kept too
if {$mode eq "shift"} {
  set totals [list all cfg_clk 0 0 0 0]
  foreach row $rows {
    foreach column {2 3 4 5} {
      lset totals $column [expr {[lindex $totals $column] + [lindex $row $column]}]
    }
  }
  set largest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 12}]]
  set slew [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 13}]]
  lappend rows [list {*}$totals [format %.3f [tcl::mathfunc::min {*}$all_sinks]] [format %.3f [mean $all_sinks]] \
                  [format %.3f [tcl::mathfunc::max {*}$all_sinks]] \
                  [format %.3f [expr {[tcl::mathfunc::max {*}$all_flops] - [tcl::mathfunc::min {*}$all_flops]}]] \
                  - - $largest $slew]
  set extremes [dict values $compare]
  dict set compare all [list [tcl::mathfunc::min {*}[lmap pair $extremes {lindex $pair 0}]] \
                          [tcl::mathfunc::max {*}[lmap pair $extremes {lindex $pair 1}]]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set layout "%-6s %-8s %-8s %6s %7s %5s %9s %6s %7s %6s %7s %11s %11s %6s %7s"
set sram_layout "%-6s %-47s %-8s %10s %9s %16s %9s"
set report [open $::env(CLOCK_REPORT) w]
puts $report "# Clock arrival at the sink pins, slow corner, midway between early and late (ns)"
puts $report "mode $mode"
puts $report [format $layout # name clock flops latches srams unclocked min_ns mean_ns max_ns \
                skew_ns sram_min_ns sram_max_ns fanout slew_ns]
foreach row $rows {
  puts $report [format $layout domain {*}$row]
}
puts $report [format $sram_layout # instance domain arrival_ns registers register_mean_ns offset_ns]
foreach row $sram_rows {
  puts $report [format $sram_layout sram {*}$row]
}

# Leaf clock gates and the sinks behind them, which the rows above include
puts $report "# Leaf clock gates and the flops and latches behind them"
foreach row $gated_rows {
  puts $report [format "# gated %-8s gates %5d sinks %6d" {*}$row]
  puts [format "gated %-8s gates %5d sinks %6d" {*}$row]
}

# Derated extremes, comparable with report_clock_latency
puts $report "# Earliest early and latest late arrival, derated, as report_clock_latency prints them"
dict for {domain extremes} $compare {
  puts $report [format "# %-9s %7.3f %7.3f" $domain {*}$extremes]
}
close $report

# ----------------------------------------------------------------------------
# Timer's own clock reports
# ----------------------------------------------------------------------------

report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_clock_min_period
