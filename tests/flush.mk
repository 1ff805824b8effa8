# ============================================================================
# flush.mk : input flush checks, bench run and unit test
# ============================================================================

FLUSH_DIR         = $(BUILD)/flush
FLUSH_RUN         = +test=flush_pending +period_ns=9.259
FLUSH_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
FLUSH_HITS_FILE   = tests/flush/flush_hits.sv
FLUSH_UNIT_TB     = tests/field_control/field_control_tb.sv
FLUSH_BAD_PATCH   = tests/cases/field_control_release_1_0.patch
FLUSH_BAD         = $(FLUSH_DIR)/release_1_0
FLUSH_HITS        = ^field_control: input flush at a held frame's activation [1-9][0-9]*, at a frame start [0-9]+$$
FLUSH_ASSERTION   = field_control: frame activated in a cycle of input_lost
PENDING_ASSERTION = field_control: frame still pending after a cycle of input_lost

.PHONY: flush-bench flush-bench-fails field-control-unit field-control-unit-fails flush-bad-sources

# ----------------------------------------------------------------------------
# Release 1.0's field control as the bad case
# ----------------------------------------------------------------------------

# A copy of the RTL with the flush fix taken out again; the assertions stay
flush-bad-sources:
	rm -rf $(FLUSH_BAD)
	mkdir -p $(FLUSH_BAD)
	cp -r rtl $(FLUSH_BAD)/rtl
	patch -s -d $(FLUSH_BAD) -p1 < $(FLUSH_BAD_PATCH)

# ----------------------------------------------------------------------------
# Bench run flush_pending
# ----------------------------------------------------------------------------

# The run must pass and must meet a flush in the cycle in which a held frame
# activates at least once
flush-bench:
	rm -f $(FLUSH_DIR)/bench.log
	mkdir -p $(FLUSH_DIR)
	$(call rtl_sim,ladyfish_tb,$(RTL_FILES) $(FLUSH_BENCH_FILES) $(FLUSH_HITS_FILE),$(FLUSH_RUN),$(FLUSH_DIR)/bench.log) \
	  || { tail -20 $(FLUSH_DIR)/bench.log; echo "flush_pending failed"; exit 1; }
	grep -q "^BENCH PASS$$" $(FLUSH_DIR)/bench.log || { echo "no BENCH PASS in $(FLUSH_DIR)/bench.log"; exit 1; }
	! grep -E "^ERROR|BENCH FAIL" $(FLUSH_DIR)/bench.log
	grep "^flush_pending: " $(FLUSH_DIR)/bench.log
	grep -E "$(FLUSH_HITS)" $(FLUSH_DIR)/bench.log \
	  || { grep "^field_control: " $(FLUSH_DIR)/bench.log; echo "no flush in a held frame's activation cycle"; exit 1; }
	echo "flush_pending passes"

flush-bench-fails: flush-bad-sources
	rm -f $(FLUSH_DIR)/bench_release_1_0.log
	if $(call rtl_sim,ladyfish_tb,$(addprefix $(FLUSH_BAD)/,$(RTL_FILES)) $(FLUSH_BENCH_FILES) $(FLUSH_HITS_FILE),$(FLUSH_RUN),$(FLUSH_DIR)/bench_release_1_0.log) \
	   && grep -q "^BENCH PASS$$" $(FLUSH_DIR)/bench_release_1_0.log; then \
	  echo "flush_pending passed on release 1.0's field control"; exit 1; fi
	grep -m 1 "$(FLUSH_ASSERTION)" $(FLUSH_DIR)/bench_release_1_0.log
	grep -m 1 "^BENCH FAIL" $(FLUSH_DIR)/bench_release_1_0.log
	echo "flush_pending rejects release 1.0's field control"

# ----------------------------------------------------------------------------
# Unit test of field control
# ----------------------------------------------------------------------------

field-control-unit:
	rm -f $(FLUSH_DIR)/unit.log
	mkdir -p $(FLUSH_DIR)
	$(call rtl_sim,field_control_tb,rtl/field_control.sv $(FLUSH_UNIT_TB),,$(FLUSH_DIR)/unit.log) \
	  || { tail -20 $(FLUSH_DIR)/unit.log; echo "field control unit test failed"; exit 1; }
	grep "^field_control_tb: PASS" $(FLUSH_DIR)/unit.log

# Release 1.0 starts both dropped frames, and both assertions fire
field-control-unit-fails: flush-bad-sources
	rm -f $(FLUSH_DIR)/unit_release_1_0.log
	if $(call rtl_sim,field_control_tb,$(FLUSH_BAD)/rtl/field_control.sv $(FLUSH_UNIT_TB),,$(FLUSH_DIR)/unit_release_1_0.log); then \
	  echo "field control unit test passed release 1.0's field control"; exit 1; fi
	grep -m 1 "flush at activation: 1 field starts, expected 0" $(FLUSH_DIR)/unit_release_1_0.log
	grep -m 1 "frame start with the flush: 1 field starts, expected 0" $(FLUSH_DIR)/unit_release_1_0.log
	grep -m 1 "$(FLUSH_ASSERTION)" $(FLUSH_DIR)/unit_release_1_0.log
	grep -m 1 "$(PENDING_ASSERTION)" $(FLUSH_DIR)/unit_release_1_0.log
	echo "field control unit test rejects release 1.0's field control"
