# ============================================================================
# gate_copy_rewired.tcl : one leaf gate copy moved onto a foreign enable
# ============================================================================

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

# The first copy in name order takes its test enable net as its enable
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {_clone[0-9]+$} [$inst getName]]} {
    lappend copies [$inst getName]
  }
}
set copy [$block findInst [lindex [lsort $copies] 0]]
$copy setDoNotTouch 0
set enable [$copy findITerm GATE]
set foreign [[$copy findITerm SCE] getNet]
[$enable getNet] setDoNotTouch 0
$foreign setDoNotTouch 0
$enable disconnect
$enable connect $foreign
puts "copy [$copy getName]: GATE on [$foreign getName]"

# The netlist writer (NETLIST_SCRIPT) folds the copies of the edited layout in
# this session. Its read_db would load LAYOUT_IN again, so read_db leaves the
# edited layout loaded, and no second database is written to disk.
rename read_db read_db_from_file
proc read_db {path} {
  puts "read_db $path: the edited layout stays loaded"
}
source $::env(NETLIST_SCRIPT)
