# ============================================================================
# synth_units.tcl : gatesyn synthesis with the top's units kept
# ============================================================================

set top     $::env(DESIGN)
set out     $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# The same cells as the block's own synthesis in synth.tcl
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Read as synth.tcl reads it, so that the values fixed past an array's end
# are those of the flat netlist
read_rtl -top $top -undefined fixed -ignore_assertions {*}$::env(SYNTH_FILES)

# Each unit is built once for each parameter set, with the ports of its text
# and no constant, wire or register crossing its border
set_keep_hierarchy -ports {*}$::env(SYNTH_UNITS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize

report_results > $out/results.txt
report_cell_usage > $out/cells.txt

write_netlist $out/units.v
