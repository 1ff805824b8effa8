# ============================================================================
# port_buffers.tcl : a buffer between every port and the logic, on the
# routed database
# ============================================================================

# Sign-off wants a buffer, inverter or delay cell between each signal port
# and the logic. Placement buffers every port, but timing repair at the tree
# stage may rebuild a port's buffer and its load into one gate (axi_wready
# met an sg13g2_nand2b_2 in run 70). Each such port gets a buffer again here,
# placed beside its pin while every other cell stays where it is, and only
# the touched nets are routed again. The nets between the ports and their
# buffers are then kept from the timing repair that follows.
#
# Reads LAYOUT_IN with the Liberty files of ECO_LIBS and writes LAYOUT_OUT.
# Fails if a port still meets logic afterwards. With PORT_BUFFERS_CHECK_ONLY
# set to 1 it inserts nothing and only judges (the bad case of make ci).

foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] global_route.tcl]

set block [ord::get_db_block]
set buffer_cell sg13g2_buf_4

# Cells that may stand at a port: buffers, inverters, delay cells, ties and
# the antenna diode
proc port_cell_ok {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_tie* sg13g2_antennanp} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Signal ports whose net reaches a cell that may not stand there: the input
# ports' loads and the output ports' drivers. Clock ports, which meet their
# test clock muxes by design, are left out.
proc ports_meeting_logic {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {![port_cell_ok $master]} {
        lappend found [list $bterm $net [$iterm getInst]]
        break
      }
    }
  }
  return $found
}

set ports [ports_meeting_logic $block]
puts "ports meeting logic before: [llength $ports]"

set check_only [expr {[info exists ::env(PORT_BUFFERS_CHECK_ONLY)] && $::env(PORT_BUFFERS_CHECK_ONLY) eq "1"}]
if {[llength $ports] > 0 && !$check_only} {
  global_route -start_incremental

  # Every cell but the new buffers keeps its place
  set status {}
  foreach inst [$block getInsts] {
    set placed [$inst getPlacementStatus]
    dict set status [$inst getName] $placed
    if {$placed eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  set touched {}
  foreach entry $ports {
    lassign $entry bterm net inst
    set name [$bterm getName]
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
                  -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net]
    puts "port $name met [[$inst getMaster] getName] [$inst getName]: buffer [get_full_name $buffer] at $x $y um"
    set new [$block findInst [get_full_name $buffer]]
    foreach iterm [$new getITerms] {
      set n [$iterm getNet]
      if {$n ne "NULL"} {
        dict set touched [$n getName] $n
      }
    }
  }

  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0

  # The nets between the ports and their new buffers stay as they are
  foreach entry $ports {
    [lindex $entry 1] setDoNotTouch 1
  }
}

set left [ports_meeting_logic $block]
if {[llength $left] > 0} {
  foreach entry $left {
    puts "port [[lindex $entry 0] getName] still meets [[[lindex $entry 2] getMaster] getName]"
  }
  error "[llength $left] ports still meet logic"
}
set antennas [check_antennas]
if {![string is integer -strict $antennas] || $antennas != 0} {
  error "antenna check after the port buffers: '$antennas'"
}
puts "ports meeting logic after: 0"
write_db $::env(LAYOUT_OUT)
