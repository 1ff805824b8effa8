# ============================================================================
# port_meets_logic.tcl : one input port wired past its buffer to a gate,
# then the port-buffer step on that layout
# ============================================================================

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# The first input port in name order whose net's one load is a buffer that
# drives a gate: that gate's input moves onto the port's net
set done 0
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  foreach load [[[$buffer findITerm X] getNet] getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[$load isInputSignal] && ![string match sg13g2_buf_* $master]
        && ![string match sg13g2_inv_* $master] && ![string match sg13g2_antenna* $master]} {
      $net setDoNotTouch 0
      [$load getNet] setDoNotTouch 0
      $load disconnect
      $load connect $net
      puts "port $name now drives [[$load getInst] getName]/[[$load getMTerm] getName] ($master)"
      set done 1
      break
    }
  }
  if {$done} {
    break
  }
}
if {!$done} {
  error "no input port with a buffer that drives a gate"
}

# The port-buffer step (PORT_BUFFERS_SCRIPT) judges the edited layout in this
# session. Its read_db would load LAYOUT_IN again, so read_db leaves the edited
# layout loaded, and no second database of 580 MB lands on the disk beside the
# other checks of make ci.
rename read_db read_db_from_file
proc read_db {path} {
  puts "read_db $path: the edited layout stays loaded"
}
source $::env(PORT_BUFFERS_SCRIPT)
