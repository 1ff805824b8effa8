# ============================================================================
# clock_walk.tcl : the clock path to the earliest and latest sinks per domain
# ============================================================================

# Reads LAYOUT_IN with LAYOUT_SDC at the slow corner, on LAYOUT_SPEF or the
# wire estimate (LAYOUT_ESTIMATE=global_routing or the placement's), and
# prints for each clock the cells from the port to its earliest and its
# latest register clock pin: cell, place, net fanout, arrival and stage delay.

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(LAYOUT_ESTIMATE)] && $::env(LAYOUT_ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "-"}]
}

proc place_of {pin} {
  global dbu
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    return "-"
  }
  set box [$inst getBBox]
  return [format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                              [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walks back from a clock pin to the port, one stage at a time
proc walk {sink} {
  set lines {}
  set pin $sink
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set arrive [late $pin]
    set name [get_full_name [$pin instance]]
    set cell [get_full_name [get_lib_cells -of_objects [$pin instance]]]
    lappend lines [format "  %-8s %-16s %-12s fanout %3d  %s  %s" $arrive [file tail $cell] [place_of $pin] $fanout [get_full_name $pin] ""]
    if {$driver eq ""} {
      lappend lines [format "  port %s" [get_full_name $net]]
      break
    }
    # The driving cell's clock input: the one with an arrival on this clock
    set inputs [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
    set next ""
    foreach input $inputs {
      set port_name [get_property $input lib_pin_name]
      if {$port_name in {A CLK A0 A1}} {
        set value [late $input]
        if {$value ne "-" && ($next eq "" || $port_name eq $::preferred_mux_input || $port_name ne "A1")} {
          if {$port_name in {A0 A1} && $port_name ne $::preferred_mux_input} {
            continue
          }
          set next $input
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return [lreverse $lines]
}

set ::preferred_mux_input [expr {$::env(CLOCK_MODE) eq "shift" ? "A1" : "A0"}]
foreach clock [all_clocks] {
  set pins [get_pins -quiet [all_registers -clock $clock -clock_pins]]
  set best_early ""
  set best_late ""
  foreach pin $pins {
    set value [late $pin]
    if {$value eq "-"} {
      continue
    }
    if {$best_early eq "" || $value < [lindex $best_early 1]} {
      set best_early [list $pin $value]
    }
    if {$best_late eq "" || $value > [lindex $best_late 1]} {
      set best_late [list $pin $value]
    }
  }
  foreach {label best} [list earliest $best_early latest $best_late] {
    if {$best eq ""} {
      continue
    }
    puts "[get_full_name $clock] $label [format %.3f [lindex $best 1]] ns at [get_full_name [lindex $best 0]]"
    puts [join [walk [lindex $best 0]] "\n"]
  }
}
