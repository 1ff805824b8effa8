# ============================================================================
# handoff_timing.tcl : timing model of the routed block, one mode and corner
# ============================================================================

# One corner a session: with several loaded, the fast model would take the
# slow corner's delays
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)

# The model is written without the constraints' driving cells: with them,
# every arc from a clock port would carry the driver's delay, which the
# chip's own clock tree replaces, and a top would read hold at the block
# about 25 ps better than it is. The driving cells return for the SDC view.
set handle [open $::env(LAYOUT_SDC) r]
set kept   {}
set drives {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "set_driving_cell continued over lines in $::env(LAYOUT_SDC)"
    }
    lappend drives $line
  } else {
    lappend kept $line
  }
}
close $handle
if {[llength $drives] == 0} {
  error "no set_driving_cell in $::env(LAYOUT_SDC)"
}
set model_sdc [file rootname $::env(MODEL_OUT)]_model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(DESIGN) $::env(MODEL_OUT)

# The mode's constraints as they resolve on this layout, drivers included
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  foreach line $drives {
    eval $line
  }
  write_sdc $::env(SDC_OUT)
}
