# ============================================================================
# synth.tcl : gatesyn synthesis of the flat block
# ============================================================================

set top     $::env(DESIGN)
set out     $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first, since the first file sets the units
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Scan flops, lockup latches and clock gates are placed by hand or by the
# scan hook, and the second drive of a flop has no scan twin
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Values that the RTL leaves open, such as a read past an array's end, are
# fixed as the design is read, so that the word-level reference of the RTL
# written below does what the netlist does
read_rtl -top $top -undefined fixed -ignore_assertions {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity, so that the RTL and the netlist
# pair up one to one in the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stages guide eqcheck; words.v is the RTL as read, in word-level cells,
# with the netlist's flops under their own names
synthesize -stages $out/stages -words $out/words.v

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/$top.v
