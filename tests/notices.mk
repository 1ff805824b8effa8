# ============================================================================
# notices.mk : buffer choice and notice crossing bench runs
# ============================================================================

NOTICE_DIR         = $(BUILD)/notices
NOTICE_FILES       = tests/notices/notice_pkg.sv tests/notices/notice_memory.sv tests/notices/notice_source.sv \
                     tests/notices/notice_sink.sv tests/notices/notice_tb.sv
NOTICE_TESTS       = field_pending gate_stop_record source_reset status_events core_reset_waiting \
                     core_reset_complete
NOTICE_RELEASE     = 72719d4
NOTICE_OLD         = $(NOTICE_DIR)/release_1_3
NOTICE_RELEASE_1_4 = 64f257f
NOTICE_OLD_1_4     = $(NOTICE_DIR)/release_1_4

# What release 1.3 must fail on, one or two lines a test
NOTICE_PENDING_CHOICE = ^notice_tb: field_pending FAIL: frame 4 writes buffer 1, which holds the field of frame 2 \(
NOTICE_PENDING_TORN   = ^notice_tb: field_pending FAIL: top output field at [0-9.]+ us shows buffer 1 with words of frames 2 and 4,
NOTICE_GATE_CHOICE    = ^notice_tb: gate_stop_record FAIL: frame 4 writes buffer 1, which holds the field of frame 2 \(the newest complete and displayed top field\)
NOTICE_COUNT          = ^notice_tb: source_reset FAIL: case a: FIELD_COUNT reads [0-9]+ 5 us after a [0-9]+ ns mem reset, expected [0-9]+
NOTICE_RECORD         = ^notice_tb: source_reset FAIL: case b: top output field at [0-9.]+ us shows buffer 0 with words of frame [0-9]+, expected buffer [12] with
NOTICE_STATUS_CORE    = ^notice_tb: status_events FAIL: VIN_LOST reads 1 [0-9.]+ us after a [0-9]+ ns rst_core_n pulse
NOTICE_STATUS_MEM     = ^notice_tb: status_events FAIL: AXI_ERROR reads 1 [0-9.]+ us after a [0-9]+ ns rst_mem_n pulse
NOTICE_WAITING_TORN   = ^notice_tb: core_reset_waiting FAIL: case a: top output field at [0-9.]+ us shows buffer 1 with words of frames 2 and 3, expected buffer 0 with
NOTICE_WAITING_STALE  = ^notice_tb: core_reset_waiting FAIL: case b: FIELD_COUNT reads 3 [0-9.]+ us after the last response of frame 2, expected 2

# What release 1.4 must fail on, the buffer choice in every case
notice_complete_choice = ^notice_tb: core_reset_complete FAIL: case $(1): field of frame 3 in buffer 1, which holds the complete field of frame 2, expected buffer 2 or none
NOTICE_COMPLETE_TORN   = ^notice_tb: core_reset_complete FAIL: case a: top output field at [0-9.]+ us shows buffer 1 with words of frames 2 and 3, expected buffer 1 with

.PHONY: notice-bench notice-bench-fails notice-old-sources notice-old-sources-1-4

# One test on the files given, its log in NOTICE_DIR;
# $(call notice_run,TEST,RTL,LOG) leaves the exit status to the caller
notice_run = rm -f $(3); $(call rtl_sim,notice_tb,$(2) $(NOTICE_FILES),+test=$(1),$(3))

# ----------------------------------------------------------------------------
# Runs on the present RTL
# ----------------------------------------------------------------------------

notice-bench:
	mkdir -p $(NOTICE_DIR)
	status=0; \
	for test in $(NOTICE_TESTS); do \
	  log=$(NOTICE_DIR)/$$test.log; \
	  $(call notice_run,$$test,$(RTL_FILES),$$log) || { tail -20 $$log; status=1; }; \
	  grep -q "^notice_tb: $$test PASS$$" $$log || { echo "no PASS line in $$log"; status=1; }; \
	  ! grep -E "^ERROR|^FATAL|FAIL" $$log || status=1; \
	  grep "^notice_tb: $$test" $$log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Releases 1.3 and 1.4 as the bad cases
# ----------------------------------------------------------------------------

# The RTL of each release and its own file list, from the commit that holds it
notice-old-sources:
	rm -rf $(NOTICE_OLD)
	mkdir -p $(NOTICE_OLD)
	git archive $(NOTICE_RELEASE) rtl | tar -x -C $(NOTICE_OLD)
	git show $(NOTICE_RELEASE):signoff/design.json > $(NOTICE_OLD)/design.json

notice-old-sources-1-4:
	rm -rf $(NOTICE_OLD_1_4)
	mkdir -p $(NOTICE_OLD_1_4)
	git archive $(NOTICE_RELEASE_1_4) rtl | tar -x -C $(NOTICE_OLD_1_4)
	git show $(NOTICE_RELEASE_1_4):signoff/design.json > $(NOTICE_OLD_1_4)/design.json

# $(call notice_old_files,TREE)
notice_old_files = $$(python3 scripts/design_files.py $(1)/design.json | tr ' ' '\n' | sed 's|^|$(1)/|')

# Each test must fail there, on its own expected lines, on release 1.3
# unless a release is given; $(call notice_fails,TEST,PATTERNS[,RELEASE])
notice_release = $(or $(1),1.3)
notice_tree    = $(NOTICE_DIR)/release_$(subst .,_,$(call notice_release,$(1)))
notice_fails = log=$(NOTICE_DIR)/$(1)_release_$(subst .,_,$(call notice_release,$(3))).log; \
  if $(call notice_run,$(1),$(call notice_old_files,$(call notice_tree,$(3))),$$log) || \
     grep -q "^notice_tb: $(1) PASS$$" $$log; then \
    tail -20 $$log; echo "$(1) passed on release $(call notice_release,$(3))"; exit 1; fi; \
  for pattern in $(2); do \
    grep -m 1 -E "$$pattern" $$log || \
      { tail -20 $$log; echo "$(1) failed on release $(call notice_release,$(3)), but not as expected"; exit 1; }; \
  done

notice-bench-fails: notice-old-sources notice-old-sources-1-4
	$(call notice_fails,field_pending,"$(NOTICE_PENDING_CHOICE)" "$(NOTICE_PENDING_TORN)")
	$(call notice_fails,gate_stop_record,"$(NOTICE_GATE_CHOICE)")
	$(call notice_fails,source_reset,"$(NOTICE_COUNT)" "$(NOTICE_RECORD)")
	$(call notice_fails,status_events,"$(NOTICE_STATUS_CORE)" "$(NOTICE_STATUS_MEM)")
	$(call notice_fails,core_reset_waiting,"$(NOTICE_WAITING_TORN)" "$(NOTICE_WAITING_STALE)")
	$(call notice_fails,core_reset_complete,$(foreach case,a b c d,"$(call notice_complete_choice,$(case))") \
	  "$(NOTICE_COMPLETE_TORN)",1.4)
	echo "field_pending, gate_stop_record, source_reset, status_events and core_reset_waiting reject release 1.3, core_reset_complete rejects release 1.4"
