# ============================================================================
# post_global_place.tcl : steps after global placement
# ============================================================================

set hook_dir [file dirname [info script]]
source [file join $hook_dir macro_registers.tcl]
source [file join $hook_dir scan_stitch.tcl]
