# ============================================================================
# resize.tcl : buffer trees for ports under case analysis
# ============================================================================

# test_mode and scan_en are constants in functional mode, and laypnr's
# repair leaves their nets alone unless asked (RSZ-9702). Both fan out to
# hundreds of pins, so they get buffer trees here.
repair_design -case_ports -match_cell_footprint
