# ============================================================================
# eco.mk : release 1.1, the input flush ECO on release 1.0's database
# ============================================================================

ECO_NAME      := eco1
ECO_BUILD     ?= build/$(ECO_NAME)
ECO_SRC       := $(ECO_BUILD)/src
ECO_BAD       := $(ECO_BUILD)/released
ECO_STAMPS    := $(ECO_BUILD)/eco_stamps
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_CONES     := $(ECO_BUILD)/cones
ECO_WORK      := $(ECO_BUILD)/orfs
ECO_RESULTS   := $(ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO_REPORTS   := $(ECO_BUILD)/reports
ECO_CONFIG    := signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_RTL_FILES  = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Applied in this order to a copy of rtl/ and tb/
ECO_RTL_PATCHES   := eco/field_control_assertion.patch eco/field_control_flush.patch
ECO_BENCH_PATCHES := eco/ladyfish_tb_flush.patch
ECO_FIX_PATCH     := eco/field_control_flush.patch

.PHONY: eco-sources eco-synth eco-edit eco-repair eco-final eco-check-route eco-route-slack \
        eco-clock-report eco-check-floorplan eco-check-floorplan-fails eco-scan-shift eco-reset-x \
        eco-check-except eco-checks bench-eco picture-eco

# ----------------------------------------------------------------------------
# Stage hashes of the ECO
# ----------------------------------------------------------------------------

eco_sources_hash := $(shell $(HASH) $(RTL_FILES) $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) "eco/eco.mk@Patched sources")
eco_synth_hash   := $(shell $(HASH) =$(synth_hash) $(ECO_RTL_PATCHES) "eco/eco.mk@Patched sources" \
                      "eco/eco.mk@Synthesis of the patched RTL")
eco_edit_hash    := $(shell $(HASH) =$(eco_synth_hash) =$(final_hash) eco/eco_cones.py eco/eco_layout.tcl \
                      flow/global_route.tcl "eco/eco.mk@Cones carried into the routed database")
eco_repair_hash  := $(shell $(HASH) =$(eco_edit_hash) =$(eco_hash) "eco/eco.mk@Timing repair of the edit")
eco_final_hash   := $(shell $(HASH) =$(eco_repair_hash) "eco/eco.mk@Fill, final database and GDS of the ECO")

ECO_SOURCES_DONE := $(ECO_STAMPS)/sources.$(eco_sources_hash)
ECO_SYNTH_DONE   := $(ECO_STAMPS)/synth.$(eco_synth_hash)
ECO_EDIT_DONE    := $(ECO_STAMPS)/edit.$(eco_edit_hash)
ECO_REPAIR_DONE  := $(ECO_STAMPS)/repair.$(eco_repair_hash)
ECO_FINAL_DONE   := $(ECO_STAMPS)/final.$(eco_final_hash)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The patched copy, and the released RTL with the checks and the new bench
# run as its bad case
eco-sources: $(ECO_SOURCES_DONE)

$(ECO_SOURCES_DONE):
	rm -rf $(ECO_SRC) $(ECO_BAD) $(ECO_STAMPS)/sources.*
	mkdir -p $(ECO_SRC) $(ECO_BAD) $(ECO_STAMPS)
	cp -r rtl tb $(ECO_SRC)
	cp -r rtl tb $(ECO_BAD)
	for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	for patch in $(filter-out $(ECO_FIX_PATCH),$(ECO_RTL_PATCHES)) $(ECO_BENCH_PATCHES); do \
	  patch -s -p1 -d $(ECO_BAD) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same script and settings as the release's synthesis
eco-synth: $(ECO_SYNTH_DONE)

$(ECO_SYNTH_DONE): | $(ECO_SOURCES_DONE)
	rm -f $(ECO_STAMPS)/synth.* $(ECO_STAMPS)/edit.* $(ECO_STAMPS)/repair.* $(ECO_STAMPS)/final.*
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize_files,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
	touch $@

# ----------------------------------------------------------------------------
# Cones carried into the routed database
# ----------------------------------------------------------------------------

# The registers whose next state differs between the two synthesized
# netlists take their new cones; nets of the new cones that the release
# layout already carries are reused, the rest of each cone is added, and
# cells that then drive nothing are swept. New cells are placed with every
# other cell locked, and only the touched nets are routed again.
eco-edit: $(ECO_EDIT_DONE)

$(ECO_EDIT_DONE): | $(ECO_SYNTH_DONE) $(FINAL_DONE)
	rm -f $(ECO_STAMPS)/edit.* $(ECO_STAMPS)/repair.* $(ECO_STAMPS)/final.*
	rm -rf $(ECO_CONES) $(ECO_WORK) $(ECO_REPORTS)
	mkdir -p $(ECO_CONES) $(ECO_RESULTS) $(ECO_REPORTS)
	python3 eco/eco_cones.py compare $(SYNTH_DIR)/$(DESIGN).v $(ECO_SYNTH_DIR)/$(DESIGN).v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --layout $(RESULTS)/6_final.v \
	  --tcl $(ECO_CONES)/edit.tcl --report $(ECO_CONES)/cones.txt
	LAYOUT_IN=$(RESULTS)/6_final.odb LAYOUT_OUT=$(ECO_RESULTS)/5_2_route_edit.odb \
	  LAYOUT_SDC=$(FUNC_SDC) ECO_LIBS="$(ECO_SLOW_LIBS)" ECO_EDIT=$(ECO_CONES)/edit.tcl \
	  ECO_REPORTS=$(ECO_REPORTS) FLOW_DIR=$(abspath flow) \
	  $(call layout_script,eco/eco_layout.tcl,$(ECO_REPORTS)/edit.log)
	grep "^eco:" $(ECO_REPORTS)/edit.log
	touch $@

# ----------------------------------------------------------------------------
# Timing repair of the edit
# ----------------------------------------------------------------------------

# The release's routed repair, each mode and corner in a session of its own
eco-repair: $(ECO_REPAIR_DONE)

$(ECO_REPAIR_DONE): | $(ECO_EDIT_DONE)
	rm -f $(ECO_STAMPS)/repair.* $(ECO_STAMPS)/final.*
	cp $(ECO_RESULTS)/5_2_route_edit.odb $(ECO_RESULTS)/5_2_route_eco.odb
	for pass in func:slow func:fast shift:fast shift:slow; do \
	  mode=$${pass%:*}; corner=$${pass#*:}; \
	  libs="$(ECO_SLOW_LIBS)"; test $$corner = slow || libs="$(ECO_FAST_LIBS)"; \
	  $(call layout_eco,$(ECO_RESULTS)/5_2_route_eco.odb,$(ECO_RESULTS)/5_2_route_eco.odb,constraints/$$mode.sdc,$$libs,$(ECO_REPORTS)/repair_$${mode}_$$corner.log); \
	done
	cp $(ECO_RESULTS)/5_2_route_eco.odb $(ECO_RESULTS)/5_2_route.odb
	touch $@

# ----------------------------------------------------------------------------
# Fill, final database and GDS of the ECO
# ----------------------------------------------------------------------------

# The flow's own last steps, in a work folder of the ECO
eco-final: $(ECO_FINAL_DONE)

$(ECO_FINAL_DONE): | $(ECO_REPAIR_DONE)
	rm -f $(ECO_STAMPS)/final.*
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(call flow_steps_in,$(ECO_WORK),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds
	touch $@

# ----------------------------------------------------------------------------
# Checks of the ECO layout
# ----------------------------------------------------------------------------

# The project's checks of release 1.0, run on the ECO's final database
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_ON     := RESULTS=$(ECO_RESULTS) CHECK_DIR=$(ECO_CHECKS) CLOCK_DIR=$(ECO_CHECKS) \
              NETLIST_DB=$(ECO_RESULTS)/6_final.odb NETLIST_SIM=$(ECO_BUILD)/netlist_sim

eco-check-route eco-route-slack eco-clock-report eco-scan-shift eco-reset-x: | $(ECO_FINAL_DONE)

eco-check-route:
	$(MAKE) --no-print-directory check-route $(ECO_ON)

eco-route-slack:
	$(MAKE) --no-print-directory route-slack $(ECO_ON)

eco-clock-report:
	$(MAKE) --no-print-directory clock-report-final $(ECO_ON)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_ON)

eco-reset-x:
	$(MAKE) --no-print-directory reset-x $(ECO_ON)

# The floorplan and scan check reads a placed layout. On a final DEF it also
# reports the notch's routing obstructions, which the final DEF no longer
# holds, and chains that run through hold buffers, which it does not trace;
# so the ECO's final layout must give the same verdicts, item by item, as
# release 1.0's final layout. Scan chains are flushed by eco-scan-shift.
# $(call floorplan_alike,RELEASE_DEF,ECO_DEF,OUTPUT_PREFIX)
floorplan_alike = for side in release:$(1) eco:$(2); do \
                    LAYOUT_DEF=$${side\#*:} FLOW_CONFIG=flow/config.mk \
                      openroad -no_init -exit scripts/check_floorplan.tcl > $(3)_$${side%%:*}.txt 2>&1; \
                    grep "^PASS\|^FAIL" $(3)_$${side%%:*}.txt | sed 's/[0-9][0-9.]*/N/g' > $(3)_$${side%%:*}.verdicts; \
                  done; \
                  grep "^NOTE\|^PASS  utilization" $(3)_eco.txt; \
                  diff $(3)_release.verdicts $(3)_eco.verdicts \
                    && echo "floorplan check: the ECO layout gives release 1.0's verdicts, $$(grep -c . $(3)_eco.verdicts) items"

eco-check-floorplan: | $(ECO_FINAL_DONE)
	mkdir -p $(ECO_CHECKS)
	$(call floorplan_alike,$(RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.def,$(ECO_CHECKS)/floorplan)

# The comparison must reject a layout with a row in the notch
eco-check-floorplan-fails: | $(ECO_FINAL_DONE)
	mkdir -p $(ECO_CHECKS)
	if $(call floorplan_alike,$(RESULTS)/6_final.def,tests/cases/notch_row.def,$(ECO_CHECKS)/floorplan_bad); then \
	  echo "floorplan comparison passed a bad layout"; exit 1; fi
	grep -q "row .* in the notch" $(ECO_CHECKS)/floorplan_bad_eco.txt
	echo "floorplan comparison rejects tests/cases/notch_row.def"

# The sign-off configuration's exceptions name the cells that the ECO removed
eco-check-except: | $(ECO_EDIT_DONE)
	python3 eco/frozen_except.py $(ECO_REPORTS)/eco_cells.txt signoff/$(DESIGN)_$(ECO_NAME).frozen.toml --check

eco-checks: eco-check-except eco-check-route eco-route-slack eco-clock-report eco-check-floorplan eco-scan-shift eco-reset-x

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------

# The sign-off command's lock, design, bench and coverage checks on the
# patched copy with the flush_pending run; its mutants run in make signoff
bench-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_DIR)/eco1_bench

# ----------------------------------------------------------------------------
# Picture of the ECO
# ----------------------------------------------------------------------------

# The added cells beside the row store's west memory, in um; the output is
# committed
ECO_PICTURE_AREA := 2090 930 2330 1310

picture-eco: | $(ECO_FINAL_DONE)
	eco/eco_picture.sh $(ECO_RESULTS)/6_final.def eco1_ "$(ECO_PICTURE_AREA)" doc/layout_eco.png
