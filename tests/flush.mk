# ============================================================================
# flush.mk : input flush checks of the ECO, bench and unit
# ============================================================================

# Recursive, since ECO_BUILD may be set by an include read after this one
FLUSH_DIR         = $(ECO_BUILD)/flush
FLUSH_RUN         = +test=flush_pending +period_ns=9.259
FLUSH_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
FLUSH_FILES       = $(RTL_FILES) $(FLUSH_BENCH_FILES)
FLUSH_UNIT_TB     = tests/field_control/field_control_tb.sv
FLUSH_HITS        = ^field_control: input flush at a held frame's activation [1-9][0-9]*, at a frame start [0-9]+$$
FLUSH_ASSERTION   = field_control: frame activated in a cycle of input_lost
PENDING_ASSERTION = field_control: frame still pending after a cycle of input_lost

.PHONY: flush-bench flush-bench-fails field-control-unit field-control-unit-fails

# ----------------------------------------------------------------------------
# Bench run flush_pending
# ----------------------------------------------------------------------------

# The run must pass and the patched field control must count a flush in
# the cycle in which a held frame activates
flush-bench: eco-sources
	rm -rf $(FLUSH_DIR)/bench.log
	mkdir -p $(FLUSH_DIR)
	$(call rtl_sim,ladyfish_tb,$(addprefix $(ECO_SRC)/,$(FLUSH_FILES)),$(FLUSH_RUN),$(FLUSH_DIR)/bench.log) \
	  || { tail -20 $(FLUSH_DIR)/bench.log; echo "flush_pending failed on the patched sources"; exit 1; }
	grep -q "^BENCH PASS$$" $(FLUSH_DIR)/bench.log || { echo "no BENCH PASS in $(FLUSH_DIR)/bench.log"; exit 1; }
	! grep -E "^ERROR|BENCH FAIL" $(FLUSH_DIR)/bench.log
	grep "^flush_pending: " $(FLUSH_DIR)/bench.log
	grep -E "$(FLUSH_HITS)" $(FLUSH_DIR)/bench.log \
	  || { grep "^field_control: " $(FLUSH_DIR)/bench.log; echo "no flush in a held frame's activation cycle"; exit 1; }
	echo "flush_pending passes on the patched sources"

# The same run on the released field control with the assertions
flush-bench-fails: eco-sources
	rm -rf $(FLUSH_DIR)/bench_released.log
	mkdir -p $(FLUSH_DIR)
	if $(call rtl_sim,ladyfish_tb,$(addprefix $(ECO_BAD)/,$(FLUSH_FILES)),$(FLUSH_RUN),$(FLUSH_DIR)/bench_released.log) \
	   && grep -q "^BENCH PASS$$" $(FLUSH_DIR)/bench_released.log; then \
	  echo "flush_pending passed on the released field control"; exit 1; fi
	grep -m 1 "$(FLUSH_ASSERTION)" $(FLUSH_DIR)/bench_released.log
	grep -m 1 "^BENCH FAIL" $(FLUSH_DIR)/bench_released.log
	echo "flush_pending rejects the released field control"

# ----------------------------------------------------------------------------
# Unit test of field control
# ----------------------------------------------------------------------------

field-control-unit: eco-sources
	rm -rf $(FLUSH_DIR)/unit.log
	mkdir -p $(FLUSH_DIR)
	$(call rtl_sim,field_control_tb,$(ECO_SRC)/rtl/field_control.sv $(FLUSH_UNIT_TB),,$(FLUSH_DIR)/unit.log) \
	  || { tail -20 $(FLUSH_DIR)/unit.log; echo "field control unit test failed on the patched RTL"; exit 1; }
	grep "^field_control_tb: PASS" $(FLUSH_DIR)/unit.log

# Release 1.0 starts the dropped frames, and with the assertions both of
# them fire
field-control-unit-fails: eco-sources
	rm -rf $(FLUSH_DIR)/unit_released.log $(FLUSH_DIR)/unit_assertions.log
	mkdir -p $(FLUSH_DIR)
	if $(call rtl_sim,field_control_tb,rtl/field_control.sv $(FLUSH_UNIT_TB),,$(FLUSH_DIR)/unit_released.log); then \
	  echo "field control unit test passed the release 1.0 field control"; exit 1; fi
	grep -m 1 "flush at activation: 1 field starts, expected 0" $(FLUSH_DIR)/unit_released.log
	grep -m 1 "frame start with the flush: 1 field starts, expected 0" $(FLUSH_DIR)/unit_released.log
	if $(call rtl_sim,field_control_tb,$(ECO_BAD)/rtl/field_control.sv $(FLUSH_UNIT_TB),,$(FLUSH_DIR)/unit_assertions.log); then \
	  echo "field control unit test passed the released field control with the assertions"; exit 1; fi
	grep -m 1 "$(FLUSH_ASSERTION)" $(FLUSH_DIR)/unit_assertions.log
	grep -m 1 "$(PENDING_ASSERTION)" $(FLUSH_DIR)/unit_assertions.log
	echo "field control unit test rejects the released field control"
