# ============================================================================
# bypass_lockups.tcl : netlist with the scan lockup latches bypassed
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $::env(LAYOUT_IN)
link_design $::env(DESIGN)

# A lockup latch of the scan stitch drives one scan input and nothing else,
# and it has no partner among the synthesized registers. With scan_en held
# low that input is never read, so it takes the latch's own input instead.
set block [ord::get_db_block]
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend latches $inst
  }
}
foreach latch $latches {
  set name   [$latch getName]
  set source [[$latch findITerm D] getNet]
  foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[$iterm getInst] ne $latch} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $latch
  set tie [$block findInst ${name}_tie]
  if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
  }
}
puts "lockup latches bypassed: [llength $latches]"

write_verilog $::env(LAYOUT_OUT)
