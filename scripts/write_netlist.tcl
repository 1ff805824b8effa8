# ============================================================================
# write_netlist.tcl : netlist of a stage without the scan outputs
# ============================================================================

# A saved layout, or a synthesized netlist with its libraries
if {[file extension $::env(LAYOUT_IN)] eq ".odb"} {
  read_db $::env(LAYOUT_IN)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach library $::env(SLOW_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(LAYOUT_IN)
  link_design $::env(DESIGN)
}

# The scan outputs are new logic that the RTL lacks, so they are taken off
# the netlists that are compared in functional mode
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    # The layout fixes each port net to its buffer; this session only frees it
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
# Copies of a leaf clock gate folded back into the gate of the RTL, for a
# comparison with netlists that have one gate per enable. A copy must reach
# the same drivers as its gate on every input, through buffers and pairs of
# inverters only.
proc netlist_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName] inverted $inverted"
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $cell]} {
      return "[$inst getName]/[[$driver getMTerm] getName] inverted $inverted"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "unconnected"
}

if {[info exists ::env(FOLD_GATE_COPIES)] && $::env(FOLD_GATE_COPIES)} {
  # The layout keeps clock nets and cells from edits; this session frees them
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set folded 0
  set faults 0
  foreach copy [$block getInsts] {
    if {![regexp {^(.*)_clone[0-9]+$} [$copy getName]]} {
      continue
    }
    regexp {^(.*)_clone[0-9]+$} [$copy getName] -> name
    set gate [$block findInst $name]
    if {$gate eq "NULL" || [$gate getMaster] ne [$copy getMaster]} {
      puts "FAIL gate copy [$copy getName]: no gate $name of the same cell"
      incr faults
      continue
    }
    foreach pin {CLK GATE SCE} {
      set mine [netlist_source [$copy findITerm $pin]]
      set theirs [netlist_source [$gate findITerm $pin]]
      if {$mine ne $theirs} {
        puts "FAIL gate copy [$copy getName] $pin: $mine, its gate $theirs"
        incr faults
      }
    }
    set output [[$gate findITerm GCLK] getNet]
    set copy_output [[$copy findITerm GCLK] getNet]
    foreach iterm [$copy_output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_output
    incr folded
  }
  puts "gate copies folded: $folded, faults: $faults"
  if {$faults} {
    exit 1
  }
}

write_verilog $::env(LAYOUT_OUT)
