# ============================================================================
# survivors.mk : unit benches for survivors of the sign-off mutant check
# ============================================================================

# Each bench checks one unit against a reference model of the specification
# and must pass on the RTL. Its bad case is the surviving mutant, planted by
# a patch in a copy of the RTL, on which the bench must fail.

SURVIVOR_DIR = $(BUILD)/survivors

# tap_weights (survivor 12, 11 on release 1.3: tap 4's shape hold, bit 11 inverted)
TAP_WEIGHTS_TB       = tests/survivors/tap_weights_tb.sv
TAP_WEIGHTS_FILES    = rtl/tap_weights.sv rtl/booth_multiplier.sv rtl/exp_table.sv rtl/clock_gate.sv
TAP_WEIGHTS_PATCH    = tests/cases/survivor_11_shape_hold.patch
TAP_WEIGHTS_BAD      = $(SURVIVOR_DIR)/mutant_11
TAP_WEIGHTS_MISMATCH = gates open: pixel [0-9]+, chroma weight of tap 4 is

# prev_line_stream (survivor 92, 93 on release 1.3: pad condition stuck at 1 for the chroma)
PREV_LINE_TB         = tests/survivors/prev_line_stream_tb.sv
PREV_LINE_FILES      = rtl/prev_line_stream.sv rtl/clock_gate.sv
PREV_LINE_PATCH      = tests/cases/survivor_93_pad_chroma.patch
PREV_LINE_BAD        = $(SURVIVOR_DIR)/mutant_93
PREV_LINE_MISMATCH   = gates open: line [0-9]+, entry [0-9]+, chroma

.PHONY: survivor-tests survivor-tests-fails survivor-tap-weights survivor-tap-weights-fails \
        survivor-prev-line survivor-prev-line-fails

survivor-tests: survivor-tap-weights survivor-prev-line
survivor-tests-fails: survivor-tap-weights-fails survivor-prev-line-fails

# A copy of the RTL with one patch applied; $(call survivor_sources,DIR,PATCH)
survivor_sources = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && patch -s -d $(1) -p1 < $(2)

# The bench must pass; $(call survivor_pass,TOP,FILES,TESTBENCH,LOG)
survivor_pass = rm -f $(4); \
  $(call rtl_sim,$(1),$(2) $(3),,$(4)) \
    || { tail -20 $(4); echo "$(1) failed"; exit 1; }; \
  grep -q "^BENCH PASS$$" $(4) || { echo "no BENCH PASS in $(4)"; exit 1; }

# The bench must fail, with the expected mismatch; $(call survivor_fail,TOP,FILES,TESTBENCH,LOG,MISMATCH)
survivor_fail = rm -f $(4); \
  if $(call rtl_sim,$(1),$(2) $(3),,$(4)) && grep -q "^BENCH PASS$$" $(4); then \
    echo "$(1) passed on the mutant"; exit 1; fi; \
  grep -m 1 -E "$(5)" $(4) || { tail -20 $(4); echo "$(1) failed, but not on the mutant's mismatch"; exit 1; }; \
  ! grep -q "^BENCH PASS$$" $(4) || { echo "BENCH PASS in $(4)"; exit 1; }

# ----------------------------------------------------------------------------
# tap_weights
# ----------------------------------------------------------------------------

survivor-tap-weights:
	mkdir -p $(SURVIVOR_DIR)
	$(call survivor_pass,tap_weights_tb,$(TAP_WEIGHTS_FILES),$(TAP_WEIGHTS_TB),$(SURVIVOR_DIR)/tap_weights.log)
	grep "^tap_weights_tb: " $(SURVIVOR_DIR)/tap_weights.log
	echo "tap_weights bench passes"

survivor-tap-weights-fails:
	$(call survivor_sources,$(TAP_WEIGHTS_BAD),$(TAP_WEIGHTS_PATCH))
	$(call survivor_fail,tap_weights_tb,$(addprefix $(TAP_WEIGHTS_BAD)/,$(TAP_WEIGHTS_FILES)),$(TAP_WEIGHTS_TB),$(SURVIVOR_DIR)/tap_weights_mutant_11.log,$(TAP_WEIGHTS_MISMATCH))
	echo "tap_weights bench rejects mutant 11"

# ----------------------------------------------------------------------------
# prev_line_stream
# ----------------------------------------------------------------------------

survivor-prev-line:
	mkdir -p $(SURVIVOR_DIR)
	$(call survivor_pass,prev_line_stream_tb,$(PREV_LINE_FILES),$(PREV_LINE_TB),$(SURVIVOR_DIR)/prev_line_stream.log)
	grep "^prev_line_stream_tb: " $(SURVIVOR_DIR)/prev_line_stream.log
	echo "prev_line_stream bench passes"

survivor-prev-line-fails:
	$(call survivor_sources,$(PREV_LINE_BAD),$(PREV_LINE_PATCH))
	$(call survivor_fail,prev_line_stream_tb,$(addprefix $(PREV_LINE_BAD)/,$(PREV_LINE_FILES)),$(PREV_LINE_TB),$(SURVIVOR_DIR)/prev_line_stream_mutant_93.log,$(PREV_LINE_MISMATCH))
	echo "prev_line_stream bench rejects mutant 93"
