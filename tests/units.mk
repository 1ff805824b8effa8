# ============================================================================
# units.mk : equivalence of the synthesized block unit by unit
# ============================================================================

UNITS_DIR  := $(BUILD)/units
UNIT_NET   := $(UNITS_DIR)/synth/units.v
UNIT_TABLE := $(UNITS_DIR)/units.tsv
UNIT_ROWS  := $(UNITS_DIR)/results.tsv
UNITS      := python3 scripts/netlist_units.py
FAULT_UNIT ?= cfg_regs
TAB        := $(shell printf '\t')

.PHONY: units-netlist equivalence-units equivalence-units-fails

# ----------------------------------------------------------------------------
# Netlist with the units kept, reference of the top, table of units
# ----------------------------------------------------------------------------

# Units are the modules that the top instantiates, one row of the table
# for each parameter set, with the reference's box of that set
units-netlist: synth
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)/synth $(UNITS_DIR)/top/net
	$(call elaborate_hierarchy,$(UNITS_DIR)/hierarchy.v)
	$(UNITS) modules $(UNITS_DIR)/hierarchy.v $(DESIGN) > $(UNITS_DIR)/modules.txt
	$(call synthesize_units,$(UNITS_DIR)/synth,$$(cat $(UNITS_DIR)/modules.txt))
	$(call unit_reference,$(UNITS_DIR)/top,$(DESIGN),,$$(cat $(UNITS_DIR)/modules.txt)) \
	  || { tail -20 $(UNITS_DIR)/top/ref.log; exit 1; }
	$(UNITS) table $(UNIT_NET) $(UNITS_DIR)/top/ref/ref.v $(UNITS_DIR)/top/ref/ref.v.boxes $(DESIGN) > $(UNIT_TABLE)
	$(UNITS) top $(UNIT_NET) $(UNIT_TABLE) $(DESIGN) $(UNITS_DIR)/top/net/net.v
	$(UNITS) clocks $(UNITS_DIR)/top/ref/ref.v $(DESIGN) > $(UNITS_DIR)/clocks.txt

# ----------------------------------------------------------------------------
# Proofs: each unit, the top's connections, the flat netlist
# ----------------------------------------------------------------------------

# One row of results for the proof in DIR, with its status in $$result;
# $(call unit_row,DIR,UNIT,MODULE,INSTANCES)
unit_row = printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$(2)" "$(3)" "$(4)" \
             "$$(cat $(1)/x_rule.txt 2>/dev/null || echo -)" "$$result" \
             "$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$begin }")" >> $(UNIT_ROWS)

equivalence-units: units-netlist
	rm -f $(UNIT_ROWS)
	begin=$$(date +%s.%N); \
	  $(call unit_job,$(UNITS_DIR)/top,$(DESIGN),$(DESIGN),$$(cat $(UNITS_DIR)/clocks.txt)) \
	  && $(call equiv_run,$(UNITS_DIR)/top); result=$$?; \
	  $(call unit_row,$(UNITS_DIR)/top,top connections,$(DESIGN),units as boxes)
	$(UNITS) split $(UNIT_NET) $(UNIT_TABLE) $(UNITS_DIR)/unit
	tail -n +2 $(UNIT_TABLE) > $(UNITS_DIR)/rows.tsv
	while IFS='$(TAB)' read -r module box rtl_module parameters clocks instances; do \
	  dir=$(UNITS_DIR)/unit/$$module; \
	  test "$$parameters" = - && parameters=; \
	  begin=$$(date +%s.%N); \
	  test -s $$dir/net/net.v \
	    && $(call unit_reference,$$dir,$$rtl_module,$$parameters,) \
	    && $(call unit_job,$$dir,$$rtl_module,$$module,$$clocks) \
	    && $(call equiv_run,$$dir); result=$$?; \
	  $(call unit_row,$$dir,$$module,$$rtl_module $$parameters,$$instances); \
	done < $(UNITS_DIR)/rows.tsv
	mkdir -p $(UNITS_DIR)/tie/units $(UNITS_DIR)/tie/flat
	cp $(UNIT_NET) $(UNITS_DIR)/tie/units/units.v
	cp $(SYNTH_DIR)/$(DESIGN).v $(UNITS_DIR)/tie/flat/flat.v
	begin=$$(date +%s.%N); \
	  $(call units_tie_job,$(UNITS_DIR)/tie,$$(cat $(UNITS_DIR)/clocks.txt)) \
	  && $(call equiv_run,$(UNITS_DIR)/tie); result=$$?; \
	  $(call unit_row,$(UNITS_DIR)/tie,flat netlist,$(DESIGN),against the unit netlist)
	$(UNITS) report $(UNIT_TABLE) $(UNIT_ROWS) --pending signoff/pending

# ----------------------------------------------------------------------------
# The proof must reject a unit netlist with one gate changed
# ----------------------------------------------------------------------------

equivalence-units-fails: units-netlist
	row=$$(awk -F'$(TAB)' '$$3 == "$(FAULT_UNIT)" { print; exit }' $(UNIT_TABLE)); \
	  test -n "$$row" || { echo "no unit $(FAULT_UNIT) in $(UNIT_TABLE)"; exit 1; }; \
	  module=$$(echo "$$row" | cut -f1); \
	  parameters=$$(echo "$$row" | cut -f4 | sed 's/^-$$//'); \
	  clocks=$$(echo "$$row" | cut -f5); \
	  dir=$(UNITS_DIR)/fault; \
	  rm -rf $$dir; \
	  mkdir -p $$dir/net; \
	  $(UNITS) extract $(UNIT_NET) $$module $$dir/unit.v || exit 1; \
	  python3 tests/cases/netlist_fault.py unit-gate $$dir/unit.v $$dir/net/net.v --module $$module || exit 1; \
	  $(call unit_reference,$$dir,$(FAULT_UNIT),$$parameters,) || { tail -20 $$dir/ref.log; exit 1; }; \
	  $(call unit_job,$$dir,$(FAULT_UNIT),$$module,$$clocks); \
	  $(call equiv_run,$$dir); result=$$?; \
	  $(call equiv_summary,$$dir); \
	  test $$result = $(EQUIV_DIFFERS) || { echo "unit equivalence gave status $$result on a changed gate"; exit 1; }
	echo "unit equivalence rejects $(FAULT_UNIT) with a NAND made a NOR"
