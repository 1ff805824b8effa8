# ============================================================================
# clocks.mk : clock tree report and check in both modes
# ============================================================================

CTS_DB        ?= $(RESULTS)/4_cts.odb
CTS_SDC_FUNC  ?= $(FUNC_SDC)
CTS_SDC_SHIFT ?= constraints/shift.sdc
CTS_SPEF      ?=
CLOCK_DIR     := $(BUILD)/checks
CLOCK_TABLES  := $(CLOCK_DIR)/clocks_func.txt $(CLOCK_DIR)/clocks_shift.txt

.PHONY: clock-report check-clocks-fails

# ----------------------------------------------------------------------------
# Insertion, skew, memory offset and fanout per domain
# ----------------------------------------------------------------------------

clock-report:
	test -f $(CTS_DB) || { echo "no clock tree database: $(CTS_DB)"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_TABLES)
	LAYOUT_IN=$(CTS_DB) LAYOUT_SDC=$(CTS_SDC_FUNC) LAYOUT_SPEF=$(CTS_SPEF) CLOCK_MODE=func \
	  CLOCK_REPORT=$(CLOCK_DIR)/clocks_func.txt SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call layout_script,scripts/clock_report.tcl,$(CLOCK_DIR)/clocks_func.log)
	LAYOUT_IN=$(CTS_DB) LAYOUT_SDC=$(CTS_SDC_SHIFT) LAYOUT_SPEF=$(CTS_SPEF) CLOCK_MODE=shift \
	  CLOCK_REPORT=$(CLOCK_DIR)/clocks_shift.txt SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call layout_script,scripts/clock_report.tcl,$(CLOCK_DIR)/clocks_shift.log)
	python3 scripts/check_clocks.py signoff/pending $(CLOCK_TABLES)

# ----------------------------------------------------------------------------
# The check must reject a skew miss, a missing domain and a spread over all
# flops in shift beyond the skew limit
# ----------------------------------------------------------------------------

check-clocks-fails:
	mkdir -p $(CLOCK_DIR)
	if python3 scripts/check_clocks.py /dev/null tests/cases/clocks_bad.txt > $(CLOCK_DIR)/clocks_bad_check.txt; then \
	  echo "clock check passed a bad table"; exit 1; fi
	grep -q "^FAIL clock_skew_core_clk " $(CLOCK_DIR)/clocks_bad_check.txt
	grep -q "^FAIL vout_clk: no row" $(CLOCK_DIR)/clocks_bad_check.txt
	if python3 scripts/check_clocks.py /dev/null tests/cases/clocks_bad_shift.txt > $(CLOCK_DIR)/clocks_bad_shift_check.txt; then \
	  echo "clock check passed a bad shift table"; exit 1; fi
	grep -q "^FAIL clock_skew_all_shift " $(CLOCK_DIR)/clocks_bad_shift_check.txt
	echo "clock check rejects tests/cases/clocks_bad.txt and tests/cases/clocks_bad_shift.txt"
