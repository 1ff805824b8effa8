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
# Capacitance limits with margin
# ----------------------------------------------------------------------------

# The repair mends limits only where they are broken, and -cap_margin of
# repair_design does not make it start. Sign-off times the slow corner on
# the nominal extraction times 1.12, which put two delay cells at 309 and
# 315 fF against their 300 fF limit (run 22). Each standard cell output pin
# therefore gets its Liberty limit less ECO_CAP_MARGIN percent as its own
# limit, so that the repair judges the nominal extraction with that margin.
proc liberty_output_limits {files} {
  set limits [dict create]
  foreach file $files {
    set handle [open $file r]
    set cell ""
    set pin  ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*(bus|bundle)\s*\(} $line]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      } elseif {$cell ne "" && $pin ne ""
                && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
        dict set limits $cell $pin $value
      }
    }
    close $handle
  }
  return $limits
}

proc tighten_capacitance_limits {files margin} {
  set limits [liberty_output_limits $files]
  if {[dict size $limits] == 0} {
    error "no output capacitance limits read from $files"
  }
  set by_master [dict create]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[dict exists $limits $master]} {
      dict lappend by_master $master [get_full_name $inst]
    }
  }
  set count 0
  dict for {master names} $by_master {
    dict for {pin limit} [dict get $limits $master] {
      set pins [get_pins [lmap name $names { string cat $name / $pin }]]
      set_max_capacitance [expr {$limit * (100.0 - $margin) / 100.0}] $pins
      incr count [llength $pins]
    }
  }
  puts "capacitance limits less $margin% on $count standard cell pins"
}

tighten_capacitance_limits [lsearch -all -inline $::env(ECO_LIBS) *sg13g2_stdcell*] $::env(ECO_CAP_MARGIN)

# The memories' read data pins get the same margin on the 64 fF that the
# constraints set on them
set read_data_pins [get_pins *.u_macro/A_DOUT*]
if {[llength $read_data_pins] == 0} {
  error "no memory read data pins found"
}
set_max_capacitance [expr {0.064 * (100.0 - $::env(ECO_CAP_MARGIN)) / 100.0}] $read_data_pins
puts "capacitance limit less $::env(ECO_CAP_MARGIN)% on [llength $read_data_pins] memory read data pins"

# ----------------------------------------------------------------------------
# Slew limit with margin
# ----------------------------------------------------------------------------

# Sign-off read 2.551 ns against the cells' 2.507 ns at max RC on a net that
# met the limit on the nominal extraction (run 90), so the repair judges the
# design-wide limit less ECO_SLEW_MARGIN percent.
proc liberty_default_slew {files} {
  set limit ""
  foreach file $files {
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    close $handle
  }
  if {$limit eq ""} {
    error "no default_max_transition read from $files"
  }
  return $limit
}

set slew_limit [expr {[liberty_default_slew [lsearch -all -inline $::env(ECO_LIBS) *sg13g2_stdcell*]] \
                      * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set_max_transition $slew_limit [current_design]
puts "slew limit $slew_limit ns, the cells' default less $::env(ECO_SLEW_MARGIN)%"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
repair_routed_timing \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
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
