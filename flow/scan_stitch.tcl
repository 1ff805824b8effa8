# ============================================================================
# scan_stitch.tcl : scan chains by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 16

# Band height of the serpentine order, in database units
set band [expr {100 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

# The cell that drives a net, or the port that does
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Domain root of a clock pin: the port or the first cell up the clock net
# that is neither a buffer, an inverter nor a clock gate
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return NULL
}

# A net for an output pin, made if the pin has none
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Port buffer between a driving net and an output port's net. The tie cell
# left the port unbuffered, because port buffering skips constant ports.
proc port_buffer {bterm from to name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set pin [$bterm getBBox]
  set row_y [[$block getCoreArea] yMin]
  $buffer setLocation [$pin xMin] $row_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $to
}

# A lockup latch, open while the launching clock is low, between two flops
proc lockup_latch {name from to} {
  set block  [ord::get_db_block]
  set latch  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie    [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set high   [odb::dbNet_create $block ${name}_high]
  set out    [odb::dbNet_create $block ${name}_q]
  lassign [$to getLocation] x y
  $latch setLocation $x $y
  $tie setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setPlacementStatus PLACED
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from Q ${name}_d]
  [$latch findITerm Q] connect $out
  [$to findITerm SCD] connect $out
}

# ----------------------------------------------------------------------------
# Flops, their domains and synchronizer first stages
# ----------------------------------------------------------------------------

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    lappend flops $inst
    dict set domain $inst [clock_root [$inst findITerm CLK]]
  }
}

# A flop whose D comes from another domain's flop or a tie cell, through
# buffers and inverters at most, is the first stage of a synchronizer, and
# no chain may end on it
set first_stages [dict create]
foreach flop $flops {
  set net [[$flop findITerm D] getNet]
  set source NULL
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      set source NULL
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
        ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if {$source eq "NULL"} {
    continue
  }
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master] ||
      ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $flop])} {
    dict set first_stages $flop 1
  }
}

# ----------------------------------------------------------------------------
# Heads and tails: cfg_clk flops beside the test port
# ----------------------------------------------------------------------------

set test_x 0
set test_y 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set test_x [expr {$test_x + ([$box xMin] + [$box xMax]) / 2}]
    set test_y [expr {$test_y + ([$box yMin] + [$box yMax]) / 2}]
    incr pins
  }
}
set test_x [expr {$test_x / $pins}]
set test_y [expr {$test_y / $pins}]

set candidates {}
foreach flop $flops {
  if {[dict get $domain $flop] eq "cfg_clk" && ![dict exists $first_stages $flop]} {
    lassign [$flop getLocation] x y
    lappend candidates [list [expr {hypot($x - $test_x, $y - $test_y)}] $flop]
  }
}
if {[llength $candidates] < 2 * $chain_count} {
  utl::error FLW 131 "Only [llength $candidates] cfg_clk flops can start or end a scan chain."
}
set ends {}
foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {2 * $chain_count - 1}]] {
  lappend ends [lindex $entry 1]
}
set heads [lrange $ends 0 [expr {$chain_count - 1}]]
set tails [lrange $ends $chain_count end]

# ----------------------------------------------------------------------------
# Chain bodies: by domain, then in a west-east serpentine over bands
# ----------------------------------------------------------------------------

set order {}
foreach flop $flops {
  if {$flop in $ends} {
    continue
  }
  lassign [$flop getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend order [list [dict get $domain $flop] $row $along $flop]
}
set order [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $order]]]

set body_count [llength $order]
set stitched 0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $body_count / $chain_count}]
  set last  [expr {($chain + 1) * $body_count / $chain_count - 1}]
  set links [list [lindex $heads $chain]]
  foreach entry [lrange $order $first $last] {
    lappend links [lindex $entry 3]
  }
  lappend links [lindex $tails $chain]

  # No lockup latch may follow a synchronizer's first stage, since the chain
  # would then leave the domain from it: such a flop trades places with the
  # nearest earlier flop of its domain
  set last_body [expr {[llength $links] - 2}]
  for {set index 1} {$index <= $last_body} {incr index} {
    set flop [lindex $links $index]
    set next [lindex $links [expr {$index + 1}]]
    if {![dict exists $first_stages $flop] ||
        ($index < $last_body && [dict get $domain $flop] eq [dict get $domain $next])} {
      continue
    }
    set swapped 0
    for {set other [expr {$index - 1}]} {$other >= 1} {incr other -1} {
      set candidate [lindex $links $other]
      if {[dict get $domain $candidate] ne [dict get $domain $flop]} {
        break
      }
      if {![dict exists $first_stages $candidate]} {
        lset links $other $flop
        lset links $index $candidate
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      utl::error FLW 134 "Chain $chain leaves synchronizer stage [$flop getName] through a lockup latch."
    }
  }

  # Chain input through a port buffer, which the unread port lacks so far
  set head [lindex $links 0]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $net
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  set pin [$scan_in getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  [$head findITerm SCD] connect $buffered

  # Links, with a lockup latch behind the head, ahead of the tail and
  # wherever the domain root changes
  set last_index [expr {[llength $links] - 1}]
  for {set index 1} {$index <= $last_index} {incr index} {
    set from [lindex $links [expr {$index - 1}]]
    set to   [lindex $links $index]
    if {$index == 1 || $index == $last_index || [dict get $domain $from] ne [dict get $domain $to]} {
      lockup_latch scan_lockup_${chain}_$index $from $to
      incr latches
    } else {
      [$to findITerm SCD] connect [output_net $from Q scan_${chain}_$index]
    }
  }

  # Chain output through an AND with scan_en, since scan_out is 0 in
  # functional mode; the buffer that drove the tied-low port takes it
  set tail [lindex $links end]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  lassign [$tail getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [output_net $tail Q scan_out_$chain]
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm X] connect $gated

  # The tie cell that held the port low goes, so that no net keeps the
  # port's name with a second driver on it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  while {1} {
    set source [[net_driver $net] getInst]
    set input  [$source findITerm A]
    if {$input eq "NULL"} {
      if {![string match sg13g2_tie* [[$source getMaster] getName]]} {
        utl::error FLW 133 "scan_out\[$chain\] is driven by [$source getName], not a tie cell."
      }
      odb::dbInst_destroy $source
      port_buffer $scan_out $gated $net scan_out_buffer_$chain
      break
    }
    set tie_net  [$input getNet]
    set upstream [[net_driver $tie_net] getInst]
    if {[string match sg13g2_tie* [[$upstream getMaster] getName]]} {
      $input connect $gated
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $upstream
        odb::dbNet_destroy $tie_net
      }
      break
    }
    set net $tie_net
  }
  incr stitched [llength $links]
}

utl::info FLW 132 "Scan stitch: $stitched flops in $chain_count chains, $latches lockup latches."
