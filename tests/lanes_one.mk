# ============================================================================
# lanes_one.mk : the block with LANES = 1 against the model
# ============================================================================

# The bench of tests/lanes_one instantiates the block with one filter lane
# and takes the testbench's frames, memory, register host, output checker
# and model. It must pass on the RTL. Its bad case is a copy of the RTL with
# a fault that only LANES = 1 uses, on which it must fail with a field that
# differs from the model.

LANES_ONE_DIR      = $(BUILD)/lanes_one
LANES_ONE_TB       = tests/lanes_one/lanes_one_tb.sv
LANES_ONE_MODELS   = $(filter-out tb/ladyfish_tb.sv,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON)))
LANES_ONE_PATCH    = tests/cases/lanes_one_half_pixel_kept.patch
LANES_ONE_BAD      = $(LANES_ONE_DIR)/half_pixel_kept
LANES_ONE_RESULT   = ^lanes_one: 4 fields complete, [0-9]+ shown whole, slowest line [0-9.]+ core cycles$$
LANES_ONE_MISMATCH = ^ERROR [0-9]+ ns: field of frame [0-9]+: [0-9]+ of [0-9]+ words differ from the model$$

.PHONY: lanes-one-bench lanes-one-bench-fails

lanes-one-bench:
	rm -f $(LANES_ONE_DIR)/bench.log
	mkdir -p $(LANES_ONE_DIR)
	$(call rtl_sim,lanes_one_tb,$(RTL_FILES) $(LANES_ONE_MODELS) $(LANES_ONE_TB),,$(LANES_ONE_DIR)/bench.log) \
	  || { tail -20 $(LANES_ONE_DIR)/bench.log; echo "lanes_one failed"; exit 1; }
	grep -q "^BENCH PASS$$" $(LANES_ONE_DIR)/bench.log || { tail -20 $(LANES_ONE_DIR)/bench.log; echo "no BENCH PASS in $(LANES_ONE_DIR)/bench.log"; exit 1; }
	! grep -E "^ERROR|BENCH FAIL" $(LANES_ONE_DIR)/bench.log
	grep -E "$(LANES_ONE_RESULT)" $(LANES_ONE_DIR)/bench.log \
	  || { echo "no result line in $(LANES_ONE_DIR)/bench.log"; exit 1; }
	echo "lanes_one passes"

lanes-one-bench-fails:
	rm -rf $(LANES_ONE_BAD)
	mkdir -p $(LANES_ONE_BAD)
	cp -r rtl $(LANES_ONE_BAD)/rtl
	patch -s -d $(LANES_ONE_BAD) -p1 < $(LANES_ONE_PATCH)
	rm -f $(LANES_ONE_DIR)/bench_half_pixel_kept.log
	if $(call rtl_sim,lanes_one_tb,$(addprefix $(LANES_ONE_BAD)/,$(RTL_FILES)) $(LANES_ONE_MODELS) $(LANES_ONE_TB),,$(LANES_ONE_DIR)/bench_half_pixel_kept.log) \
	   && grep -q "^BENCH PASS$$" $(LANES_ONE_DIR)/bench_half_pixel_kept.log; then \
	  echo "lanes_one passed on the fault of $(LANES_ONE_PATCH)"; exit 1; fi
	grep -m 1 -E "$(LANES_ONE_MISMATCH)" $(LANES_ONE_DIR)/bench_half_pixel_kept.log \
	  || { tail -20 $(LANES_ONE_DIR)/bench_half_pixel_kept.log; echo "lanes_one failed, but not on a field that differs from the model"; exit 1; }
	grep -m 1 "^BENCH FAIL" $(LANES_ONE_DIR)/bench_half_pixel_kept.log
	echo "lanes_one rejects the fault of $(LANES_ONE_PATCH)"
