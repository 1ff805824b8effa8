# ============================================================================
# eco_equivalence.mk : equivalence of the release 1.1 ECO
# ============================================================================

ECO_EQUIV_DIR     := $(ECO_BUILD)/equiv
ECO_UNITS_DIR     := $(ECO_BUILD)/units
ECO_UNIT_NET      := $(ECO_UNITS_DIR)/synth/units.v
ECO_UNIT_TABLE    := $(ECO_UNITS_DIR)/units.tsv
ECO_UNIT_ROWS     := $(ECO_UNITS_DIR)/results.tsv
ECO_RELEASE_ROWS  := $(ECO_UNITS_DIR)/release.tsv
ECO_RELEASE_UNITS ?= $(UNIT_NET)
ECO_CHANGED_UNIT  := field_control

.PHONY: eco-equivalence eco-equivalence-units eco-equivalence-fails

# ----------------------------------------------------------------------------
# Routed netlist, synthesized netlist and RTL of the ECO
# ----------------------------------------------------------------------------

# A netlist written by scripts/write_netlist.tcl with the scan lockup
# latches bypassed; $(call bypass_lockups,NETLIST,OUTPUT,LOG)
bypass_lockups = LAYOUT_IN=$(1) LAYOUT_OUT=$(2) DESIGN=$(DESIGN) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
                 $(call layout_script,scripts/bypass_lockups.tcl,$(3))

# As the release's equivalence, the routed netlist against the synthesized
# one, both without the scan outputs and with scan_en low, then the
# synthesized netlist against the patched RTL as synthesis read it. The
# routed netlist is first proved register by register, the proof that must
# reject release 1.0's layout. It runs first because it names a wrong cone
# within seconds, where the release's job with free registers took five
# minutes to end without an answer.
eco-equivalence: $(ECO_FINAL_DONE)
	rm -rf $(ECO_EQUIV_DIR)/layout $(ECO_EQUIV_DIR)/paired $(ECO_EQUIV_DIR)/rtl
	mkdir -p $(ECO_EQUIV_DIR)/layout/synth $(ECO_EQUIV_DIR)/layout/layout \
	  $(ECO_EQUIV_DIR)/paired/synth $(ECO_EQUIV_DIR)/paired/layout $(ECO_EQUIV_DIR)/rtl/words $(ECO_EQUIV_DIR)/rtl/net

	LAYOUT_IN=$(ECO_SYNTH_DIR)/$(DESIGN).v LAYOUT_OUT=$(ECO_EQUIV_DIR)/layout/synth/synth.v \
	  DESIGN=$(DESIGN) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(ECO_EQUIV_DIR)/layout/synth.log)
	LAYOUT_IN=$(ECO_RESULTS)/6_final.odb LAYOUT_OUT=$(ECO_EQUIV_DIR)/layout/layout/routed.v \
	  $(call layout_script,scripts/write_netlist.tcl,$(ECO_EQUIV_DIR)/layout/routed.log)

	cp $(ECO_EQUIV_DIR)/layout/synth/synth.v $(ECO_EQUIV_DIR)/paired/synth/synth.v
	$(call bypass_lockups,$(ECO_EQUIV_DIR)/layout/layout/routed.v,$(ECO_EQUIV_DIR)/paired/layout/routed.v,$(ECO_EQUIV_DIR)/paired/bypass.log)
	$(call eco_equiv_job,equiv_layout_paired.yaml,$(ECO_EQUIV_DIR)/paired)
	$(call equiv_check,$$(realpath $(ECO_EQUIV_DIR)/paired))

	$(call eco_equiv_job,equiv_layout.yaml,$(ECO_EQUIV_DIR)/layout)
	$(call equiv_check,$$(realpath $(ECO_EQUIV_DIR)/layout))

	cp $(ECO_SYNTH_DIR)/words.v $(ECO_EQUIV_DIR)/rtl/words/words.v
	cp $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_EQUIV_DIR)/rtl/net/synth.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/rtl/stages
	$(call eco_equiv_job,equiv_rtl.yaml,$(ECO_EQUIV_DIR)/rtl)
	$(call equiv_check,$$(realpath $(ECO_EQUIV_DIR)/rtl))

# ----------------------------------------------------------------------------
# Unit by unit on the patched RTL
# ----------------------------------------------------------------------------

# One row of results for the proof in DIR, with its status in $$result;
# $(call eco_unit_row,DIR,UNIT,MODULE,INSTANCES)
eco_unit_row = printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$(2)" "$(3)" "$(4)" \
                 "$$(cat $(1)/x_rule.txt 2>/dev/null || echo -)" "$$result" \
                 "$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$begin }")" >> $(ECO_UNIT_ROWS)

# The proofs of units.mk on the patched sources, tied to the ECO's flat
# netlist. Every unit but the changed one is then held against the
# release's unit netlist, by its text or else by a proof.
eco-equivalence-units: $(ECO_SYNTH_DONE) units-netlist
	rm -rf $(ECO_UNITS_DIR)
	mkdir -p $(ECO_UNITS_DIR)/synth $(ECO_UNITS_DIR)/top/net

	$(call elaborate_hierarchy_files,$(ECO_UNITS_DIR)/hierarchy.v,$(ECO_RTL_FILES))
	$(UNITS) modules $(ECO_UNITS_DIR)/hierarchy.v $(DESIGN) > $(ECO_UNITS_DIR)/modules.txt
	$(call synthesize_units_files,$(ECO_UNITS_DIR)/synth,$$(cat $(ECO_UNITS_DIR)/modules.txt),$(ECO_RTL_FILES))
	$(call unit_reference_files,$(ECO_UNITS_DIR)/top,$(DESIGN),,$$(cat $(ECO_UNITS_DIR)/modules.txt),$(ECO_RTL_FILES)) \
	  || { tail -20 $(ECO_UNITS_DIR)/top/ref.log; exit 1; }
	$(UNITS) table $(ECO_UNIT_NET) $(ECO_UNITS_DIR)/top/ref/ref.v $(ECO_UNITS_DIR)/top/ref/ref.v.boxes $(DESIGN) \
	  > $(ECO_UNIT_TABLE)
	$(UNITS) top $(ECO_UNIT_NET) $(ECO_UNIT_TABLE) $(DESIGN) $(ECO_UNITS_DIR)/top/net/net.v
	$(UNITS) clocks $(ECO_UNITS_DIR)/top/ref/ref.v $(DESIGN) > $(ECO_UNITS_DIR)/clocks.txt

	begin=$$(date +%s.%N); \
	  $(call unit_job,$(ECO_UNITS_DIR)/top,$(DESIGN),$(DESIGN),$$(cat $(ECO_UNITS_DIR)/clocks.txt)) \
	  && $(call equiv_run,$(ECO_UNITS_DIR)/top); result=$$?; \
	  $(call eco_unit_row,$(ECO_UNITS_DIR)/top,top connections,$(DESIGN),units as boxes)
	$(UNITS) split $(ECO_UNIT_NET) $(ECO_UNIT_TABLE) $(ECO_UNITS_DIR)/unit
	tail -n +2 $(ECO_UNIT_TABLE) > $(ECO_UNITS_DIR)/rows.tsv
	while IFS='$(TAB)' read -r module box rtl_module parameters clocks instances; do \
	  dir=$(ECO_UNITS_DIR)/unit/$$module; \
	  test "$$parameters" = - && parameters=; \
	  begin=$$(date +%s.%N); \
	  test -s $$dir/net/net.v \
	    && $(call unit_reference_files,$$dir,$$rtl_module,$$parameters,,$(ECO_RTL_FILES)) \
	    && $(call unit_job,$$dir,$$rtl_module,$$module,$$clocks) \
	    && $(call equiv_run,$$dir); result=$$?; \
	  $(call eco_unit_row,$$dir,$$module,$$rtl_module $$parameters,$$instances); \
	done < $(ECO_UNITS_DIR)/rows.tsv
	mkdir -p $(ECO_UNITS_DIR)/tie/units $(ECO_UNITS_DIR)/tie/flat
	cp $(ECO_UNIT_NET) $(ECO_UNITS_DIR)/tie/units/units.v
	cp $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_UNITS_DIR)/tie/flat/flat.v
	begin=$$(date +%s.%N); \
	  $(call units_tie_job,$(ECO_UNITS_DIR)/tie,$$(cat $(ECO_UNITS_DIR)/clocks.txt)) \
	  && $(call equiv_run,$(ECO_UNITS_DIR)/tie); result=$$?; \
	  $(call eco_unit_row,$(ECO_UNITS_DIR)/tie,flat netlist,$(DESIGN),against the unit netlist)

	$(UNITS) split $(ECO_RELEASE_UNITS) $(ECO_UNIT_TABLE) $(ECO_UNITS_DIR)/release
	while IFS='$(TAB)' read -r module box rtl_module parameters clocks instances; do \
	  test "$$rtl_module" = $(ECO_CHANGED_UNIT) && continue; \
	  dir=$(ECO_UNITS_DIR)/release/$$module; \
	  test "$$parameters" = - && parameters=; \
	  begin=$$(date +%s.%N); \
	  if cmp -s $$dir/net/net.v $(ECO_UNITS_DIR)/unit/$$module/net/net.v; then \
	    result="same text"; \
	  else \
	    mkdir -p $$dir/eco && cp $(ECO_UNITS_DIR)/unit/$$module/net/net.v $$dir/eco/net.v \
	      && $(call unit_release_job,$$dir,$$module,$$clocks) && $(call equiv_run,$$dir); status=$$?; \
	    test $$status = 0 && result=proved || result="not proved, status $$status"; \
	  fi; \
	  printf '%s\t%s\t%s\t%s\n' "$$module" "$$rtl_module $$parameters" "$$result" \
	    "$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$begin }")" >> $(ECO_RELEASE_ROWS); \
	done < $(ECO_UNITS_DIR)/rows.tsv

	status=0; \
	  $(UNITS) report $(ECO_UNIT_TABLE) $(ECO_UNIT_ROWS) || status=1; \
	  $(UNITS) release $(ECO_UNIT_TABLE) $(UNIT_TABLE) $(ECO_RELEASE_ROWS) --changed $(ECO_CHANGED_UNIT) || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# The register by register proof must reject release 1.0's layout
# ----------------------------------------------------------------------------

# Release 1.0's routed netlist against the patched synthesized one must end
# in a difference, and every register that it names must be one of
# u_field_control
eco-equivalence-fails: $(FINAL_DONE) $(ECO_SYNTH_DONE)
	rm -rf $(ECO_EQUIV_DIR)/fails
	mkdir -p $(ECO_EQUIV_DIR)/fails/synth $(ECO_EQUIV_DIR)/fails/layout
	LAYOUT_IN=$(ECO_SYNTH_DIR)/$(DESIGN).v LAYOUT_OUT=$(ECO_EQUIV_DIR)/fails/synth/synth.v \
	  DESIGN=$(DESIGN) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(ECO_EQUIV_DIR)/fails/synth.log)
	LAYOUT_IN=$(RESULTS)/6_final.odb LAYOUT_OUT=$(ECO_EQUIV_DIR)/fails/routed.v \
	  $(call layout_script,scripts/write_netlist.tcl,$(ECO_EQUIV_DIR)/fails/routed.log)
	$(call bypass_lockups,$(ECO_EQUIV_DIR)/fails/routed.v,$(ECO_EQUIV_DIR)/fails/layout/routed.v,$(ECO_EQUIV_DIR)/fails/bypass.log)
	$(call eco_equiv_job,equiv_layout_paired.yaml,$(ECO_EQUIV_DIR)/fails)

	$(call equiv_run,$(ECO_EQUIV_DIR)/fails); result=$$?; \
	  $(call equiv_summary,$(ECO_EQUIV_DIR)/fails); \
	  test $$result = $(EQUIV_DIFFERS) || { echo "release 1.0's layout gave status $$result against the patched netlist"; exit 1; }
	$(call equiv_points,$(ECO_EQUIV_DIR)/fails) > $(ECO_EQUIV_DIR)/fails/points.txt
	test -s $(ECO_EQUIV_DIR)/fails/points.txt || { echo "the difference names no register"; exit 1; }
	if grep -v '^u_field_control\.' $(ECO_EQUIV_DIR)/fails/points.txt; then \
	  echo "the difference names registers outside u_field_control"; exit 1; fi
	echo "the register by register proof rejects release 1.0's layout at $$(paste -sd' ' $(ECO_EQUIV_DIR)/fails/points.txt)"
