# ============================================================================
# clock_bounds.mk : clock stop bound checks on the clock_stops run
# ============================================================================

BOUNDS_DIR   := $(BUILD)/bounds
BENCH_FILES   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BOUNDS_FILES  = $(RTL_FILES) $(BENCH_FILES)
BOUNDS_RUN    = +test=clock_stops +period_ns=9.259

.PHONY: check-clock-bounds check-clock-bounds-fails

# Both bounds must be met, and each worst count printed against its bound
check-clock-bounds:
	mkdir -p $(BOUNDS_DIR)
	$(call rtl_sim,ladyfish_tb,$(BOUNDS_FILES),$(BOUNDS_RUN),$(BOUNDS_DIR)/real.log) \
	  || { grep "clock_control" $(BOUNDS_DIR)/real.log; echo "clock bounds failed on clock_stops"; exit 1; }
	grep -E "^clock_control: worst root gate open [1-5] of 5 core_clk cycles$$" $(BOUNDS_DIR)/real.log
	grep -E "^clock_control: worst vin reset entry [0-9]+ of 216 core_clk cycles$$" $(BOUNDS_DIR)/real.log
	! grep -q "clock_control: .* on core_clk edge" $(BOUNDS_DIR)/real.log
	echo "clock bounds met on clock_stops"

# The bounds tightened to 1 and 10 cycles must fail both checks
check-clock-bounds-fails:
	mkdir -p $(BOUNDS_DIR)
	if $(call rtl_sim,ladyfish_tb,$(BOUNDS_FILES),+define+ROOT_GATE_BOUND=1 +define+VIN_RESET_BOUND=10 $(BOUNDS_RUN),$(BOUNDS_DIR)/tight.log); then \
	  echo "clock bound checks passed bounds of 1 and 10 cycles"; exit 1; fi
	grep -m 1 "clock_control: root gate still closed on core_clk edge 1 " $(BOUNDS_DIR)/tight.log
	grep -m 1 "clock_control: vin domain not in reset on core_clk edge 10 " $(BOUNDS_DIR)/tight.log
	echo "clock bound checks reject bounds of 1 and 10 cycles"
