# ============================================================================
# power.mk : power breakdown of a sign-off run and register load counts
# ============================================================================

POWER_RUN   ?= build/signoff/full
POWER_DIR   ?= $(BUILD)/power
POWER_BAD   := tests/cases/power_bad

# Source root of the counted RTL and bench, with its own design description
LOAD_SOURCE ?= .
LOAD_DESIGN  = $(LOAD_SOURCE)/signoff/design.json
LOAD_RTL     = $(shell python3 scripts/design_files.py $(LOAD_DESIGN))
LOAD_BENCH   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(LOAD_DESIGN))
LOAD_FILES   = $(addprefix $(LOAD_SOURCE)/,$(LOAD_RTL) $(LOAD_BENCH)) tests/power/load_count.sv
LOAD_RUN     = +test=workload +period_ns=9.259
LOAD_LOG     = $(POWER_DIR)/load_count.log

.PHONY: power-breakdown power-breakdown-fails load-counts

# ----------------------------------------------------------------------------
# Power by unit, register group and cell class
# ----------------------------------------------------------------------------

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)

# The breakdown must reject a run whose instances disagree with its total,
# a table without a column, and a folder without report.json
power-breakdown-fails:
	mkdir -p $(POWER_DIR)
	for case in total_mismatch missing_column; do \
	  if python3 scripts/power_breakdown.py $(POWER_BAD)/$$case > $(POWER_DIR)/$$case.txt 2>&1; then \
	    echo "power breakdown accepted $(POWER_BAD)/$$case"; exit 1; fi; \
	  cat $(POWER_DIR)/$$case.txt; \
	done
	grep -q "^FAIL .*instances add up to 1.000 mW, report.json gives power_mw 0.970 mW" $(POWER_DIR)/total_mismatch.txt
	grep -q "^FAIL .*column switching_w missing" $(POWER_DIR)/missing_column.txt
	if python3 scripts/power_breakdown.py $(POWER_BAD) > $(POWER_DIR)/no_report.txt 2>&1; then \
	  echo "power breakdown accepted a folder without report.json"; exit 1; fi
	cat $(POWER_DIR)/no_report.txt
	grep -q "^FAIL .*report.json: no such file" $(POWER_DIR)/no_report.txt
	echo "power breakdown rejects $(POWER_BAD)"

# ----------------------------------------------------------------------------
# Register loads in the workload
# ----------------------------------------------------------------------------

# The counters are bound into the RTL's modules and only read their flops
load-counts:
	@test -f $(LOAD_DESIGN) || { echo "no design description $(LOAD_DESIGN): give LOAD_SOURCE"; exit 1; }
	rm -f $(LOAD_LOG)
	mkdir -p $(POWER_DIR)
	start=$$(date +%s); \
	$(call rtl_sim,ladyfish_tb,$(LOAD_FILES),$(LOAD_RUN),$(LOAD_LOG)); \
	  status=$$?; echo "workload with load counters: $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { tail -20 $(LOAD_LOG); echo "the workload failed with the load counters"; exit 1; }
	grep -q "^BENCH PASS$$" $(LOAD_LOG) || { echo "no BENCH PASS in $(LOAD_LOG)"; exit 1; }
	grep -q "^field_lines [1-9]" $(LOAD_LOG) || { echo "no field line counted in $(LOAD_LOG)"; exit 1; }
	grep -q "^sram_access " $(LOAD_LOG) || { echo "no SRAM counted in $(LOAD_LOG)"; exit 1; }
	grep -E "^(load_count|sram_access|field_lines) " $(LOAD_LOG)
