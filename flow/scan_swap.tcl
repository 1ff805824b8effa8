# ============================================================================
# scan_swap.tcl : every flop becomes a scan flop
# ============================================================================

# The kit has no scan twin that keeps a flop's pin list, so each flop is
# rebuilt under its own name as sg13g2_sdfrbp_1 with the same connections.
# This runs ahead of the power grid, since scan replacement on IHP is known
# to fail once the grid exists.

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $master]} {
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 101 "Scan swap: $swapped flops replaced by [$scan_master getName]."
