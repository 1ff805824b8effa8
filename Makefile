# ============================================================================
# Makefile : ladyfish_dnc synthesis, layout and checks
# ============================================================================

DESIGN      := ladyfish_dnc
export FLOW_HOME ?= /opt/orfs/flow
BUILD       ?= build/flow
SIGNOFF_DIR ?= build/signoff
THREADS     ?= 8
DESIGN_JSON ?= signoff/design.json
RTL_FILES   ?= $(shell python3 scripts/design_files.py $(DESIGN_JSON))
FUNC_SDC    := constraints/func.sdc
CONFIG      := signoff/$(DESIGN).toml

SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/orfs
RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
STAMPS    := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equiv
CHECK_DIR := $(BUILD)/checks
PLACED    := $(RESULTS)/3_place.def
CLOCKED   := $(RESULTS)/4_cts.def
ECO_DONT_USE := $(shell sed -n '/^export DONT_USE_CELLS/,/[^\\]$$/p' flow/config.mk | sed 's/.*=//; s/\\//')
REPORTS   := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

include tools/tools.mk
include flow/clocks.mk
include tests/netlist.mk
include tests/cases/clock_bounds.mk
include tests/units.mk
include tests/release_equivalence.mk
include tests/survivors.mk
include tests/lanes_one.mk

.PHONY: all synth floorplan place cts grt route eco final early equivalence-fold-fails port-buffers-fails clock-report-final check-route check-route-fails route-slack power-sources picture-routed check-floorplan check-floorplan-final check-floorplan-fails slack check-slack-fails picture equivalence tools-present bench signoff handoff check-handoff check-handoff-fails memory-liberty-fails ci clean
all: final

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs, or of an earlier stage's
# inputs, changes. Each stamp is named after the hash of those inputs, and a
# stage that runs removes its own stamp and every later one.
HASH := python3 scripts/stage_hash.py

synth_hash     := $(shell $(HASH) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk@ tools/tools.mk@Synthesis \
                    "Makefile@Synthesis")
floorplan_hash := $(shell $(HASH) =$(synth_hash) tools/tools.mk@Layout flow/config.mk@ flow/config.mk@Libraries \
                    flow/config.mk@Constraints flow/config.mk@Floorplan flow/tracks.tcl flow/floorplan.tcl \
                    flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_notch.tcl \
                    flow/pdn_check.tcl "Makefile@Floorplan: outline, macros, pins, scan flops and power grid")
place_hash     := $(shell $(HASH) =$(floorplan_hash) flow/config.mk@Placement flow/place.tcl \
                    flow/post_global_place.tcl flow/macro_registers.tcl flow/spares.tcl \
                    flow/scan_stitch.tcl tools/resize.tcl scripts/write_def.tcl "Makefile@Placement and scan stitching")
cts_hash       := $(shell $(HASH) =$(place_hash) "flow/config.mk@Clock tree and repair" flow/clock_trunk.tcl \
                    flow/cts.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/global_route.tcl \
                    "Makefile@Clock trees and timing repair")
grt_hash       := $(shell $(HASH) =$(cts_hash) flow/config.mk@Routing flow/global_route.tcl \
                    "Makefile@Global and detailed routing")
route_hash     := $(shell $(HASH) =$(grt_hash))
eco_hash       := $(shell $(HASH) =$(route_hash) flow/port_buffers.tcl flow/global_route.tcl tools/eco.tcl constraints/shift.sdc \
                    "tools/tools.mk@Timing repair on the routed database" scripts/memory_liberty.py \
                    "Makefile@Timing repair on extracted wires, with rerouting")
final_hash     := $(shell $(HASH) =$(eco_hash) "Makefile@Final database, DEF and GDS")

# Each stage keeps the database that the next one starts from. The steps
# inside a stage leave copies that nothing reads again (each stage's last
# step is copied to the stage's name, and the routed database of 580 MB is
# copied three times on the way to the final one): about 3 GB in all.
# KEEP_RESTART=0 also drops, once read, the databases that only a restart
# of a later stage reads (for a build that runs once, as in continuous
# integration): about 1.3 GB more.
KEEP_RESTART ?= 1
# KEEP_GDS=0 drops the final GDS once it has been written and found whole, for
# a build whose checks read no GDS, as in continuous integration: 290 MB.
KEEP_GDS ?= 1
prune = cd $(RESULTS) && rm -f $(1)
prune_restart = test "$(KEEP_RESTART)" = 1 || { cd $(RESULTS) && rm -f $(1); }

SYNTH_DONE     := $(STAMPS)/synth.$(synth_hash)
FLOORPLAN_DONE := $(STAMPS)/floorplan.$(floorplan_hash)

PLACE_DONE     := $(STAMPS)/place.$(place_hash)
CTS_DONE       := $(STAMPS)/cts.$(cts_hash)
GRT_DONE       := $(STAMPS)/grt.$(grt_hash)
ROUTE_DONE     := $(STAMPS)/route.$(route_hash)
ECO_DONE       := $(STAMPS)/eco.$(eco_hash)
FINAL_DONE     := $(STAMPS)/final.$(final_hash)

include tests/flush.mk
include tests/power.mk
include tests/notices.mk

# The scan and reset checks write their netlist from the final database
sim-netlist: | $(FINAL_DONE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DONE)

$(SYNTH_DONE):
	rm -rf $(SYNTH_DIR) $(STAMPS)
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(call synthesize,$(SYNTH_DIR))
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	touch $@

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan flops and power grid
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DONE)

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call flow_steps,do-1_synth do-floorplan)
	$(call prune,1_synth.odb 2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb)
	touch $@

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

place: $(PLACE_DONE)

$(PLACE_DONE): | $(FLOORPLAN_DONE)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	$(call flow_steps,do-place)
	LAYOUT_IN=$(RESULTS)/3_place.odb LAYOUT_OUT=$(PLACED) \
	  $(call layout_script,scripts/write_def.tcl,$(RESULTS)/3_place_def.log)
	$(call prune,3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb)
	touch $@

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------

cts: $(CTS_DONE)

$(CTS_DONE): | $(PLACE_DONE)
	rm -f $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	$(call flow_steps,do-cts)
	LAYOUT_IN=$(RESULTS)/4_cts.odb LAYOUT_OUT=$(CLOCKED) \
	  $(call layout_script,scripts/write_def.tcl,$(RESULTS)/4_cts_def.log)
	$(call prune,4_1_cts.odb)
	touch $@

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

grt: $(GRT_DONE)

$(GRT_DONE): | $(CTS_DONE)
	rm -f $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	$(call flow_steps,do-grt)
	touch $@

route: $(ROUTE_DONE)

$(ROUTE_DONE): | $(GRT_DONE)
	rm -f $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/final.*
	$(call flow_steps,do-5_2_route)
	mv -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_router.odb
	touch $@

# ----------------------------------------------------------------------------
# Timing repair on extracted wires, with rerouting
# ----------------------------------------------------------------------------

# Each mode and corner is repaired in a session of its own; shift joins
# the domains on cfg_clk and times their crossings for hold

# Setup slack kept in hand at the slow corner of shift (ns). Its longest
# paths are the reset trees from rst_cfg_n, about 9 ns of buffer chains
# across the block, and sign-off's derating and max RC take up to 5% of
# them; the repair left one at +0.11 ns (run 104).
SHIFT_SETUP_MARGIN := 0.5

eco: $(ECO_DONE)

$(ECO_DONE): | $(ROUTE_DONE)
	rm -f $(STAMPS)/eco.* $(STAMPS)/final.*
	mkdir -p $(ECO_LIB_DIR)
	for corner in slow_1p08V_125C fast_1p32V_m55C; do \
	  python3 scripts/memory_liberty.py $(KIT_DIR)/lib/$(SRAM)_$$corner.lib $(ECO_LIB_DIR)/$(SRAM)_$$corner.lib || exit 1; \
	done
	LAYOUT_IN=$(RESULTS)/5_2_route_router.odb LAYOUT_OUT=$(RESULTS)/5_2_route_eco.odb ECO_LIBS="$(ECO_SLOW_LIBS)" \
	  $(call layout_script,flow/port_buffers.tcl,$(RESULTS)/5_2_route_port_buffers.log)
	for pass in func:slow:0 func:fast:0 shift:fast:0 shift:slow:$(SHIFT_SETUP_MARGIN); do \
	  mode=$${pass%%:*}; corner=$${pass#*:}; corner=$${corner%:*}; margin=$${pass##*:}; \
	  libs="$(ECO_SLOW_LIBS)"; test $$corner = slow || libs="$(ECO_FAST_LIBS)"; \
	  $(call layout_eco,$(RESULTS)/5_2_route_eco.odb,$(RESULTS)/5_2_route_eco.odb,constraints/$$mode.sdc,$$libs,$(RESULTS)/5_2_route_eco_$${mode}_$$corner.log,$$margin); \
	done
	mv -f $(RESULTS)/5_2_route_eco.odb $(RESULTS)/5_2_route.odb
	$(call prune_restart,2_floorplan.odb 4_cts.odb 5_1_grt.odb route.guide 5_2_route_router.odb)
	touch $@

# ----------------------------------------------------------------------------
# Final database, DEF and GDS
# ----------------------------------------------------------------------------

final: $(FINAL_DONE)

$(FINAL_DONE): | $(ECO_DONE)
	rm -f $(STAMPS)/final.*
	$(call flow_steps,do-5_3_fillcell)
	$(call prune_restart,5_2_route.odb)
	mv -f $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(call flow_steps,do-5_route.sdc do-6_1_fill)
	$(call prune,5_route.odb)
	$(call flow_steps,do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call prune,6_1_fill.odb)
	$(call flow_steps,do-klayout_tech do-klayout do-klayout_wrap do-gds-merged)
	mv -f $(RESULTS)/6_1_merged.gds $(FINAL_GDS)
	test -s $(FINAL_DEF) && test -s $(FINAL_GDS)
	test "$(KEEP_GDS)" = 1 || rm -f $(FINAL_GDS)
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_FROM    ?= $(RESULTS)
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_LOGS    ?= $(BUILD)/handoff_logs
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
TYP_LIBS        = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
RESET_PORTS     := rst_core_n rst_vin_n rst_vout_n rst_mem_n rst_cfg_n
PYTHON_EXE      ?= python3

# Views for the chip's integration from the final database, or from the
# results folder that HANDOFF_FROM names. The kit's extraction has one rule set, so each corner's
# SPEF is a copy of the flow's one extraction. Each mode's SDC is written in
# its slow-corner session, which picks the reference pins of the port budgets.
handoff:
	@for file in $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.gds $(HANDOFF_FROM)/6_final.spef; do \
	  test -s $$file || { echo "no routed view $$file: run make final, or give HANDOFF_FROM"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/$(DESIGN).gds --macro $(KIT_DIR)/gds/$(SRAM).gds
	LAYOUT_IN=$(HANDOFF_FROM)/6_final.odb ABSTRACT_LEF=$(HANDOFF)/$(DESIGN).lef NETLIST_OUT=$(HANDOFF)/$(DESIGN).v \
	  $(call layout_script,scripts/handoff_abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF)/$(DESIGN)_$$corner.spef; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; *) libs="$(TYP_LIBS)";; esac; \
	    sdc=; test $$corner != slow || sdc=$(HANDOFF)/$(DESIGN)_$$mode.sdc; \
	    DESIGN=$(DESIGN) LAYOUT_IN=$(HANDOFF_FROM)/6_final.odb LAYOUT_LIBS="$$libs" \
	      LAYOUT_SDC=constraints/$$mode.sdc LAYOUT_SPEF=$(HANDOFF_FROM)/6_final.spef SDC_OUT=$$sdc \
	      MODEL_LIBRARY=$(DESIGN)_$${mode}_$$corner MODEL_OUT=$(HANDOFF)/$(DESIGN)_$${mode}_$$corner.lib \
	      $(call layout_script,scripts/handoff_timing.tcl,$(HANDOFF_LOGS)/timing_$${mode}_$$corner.log); \
	  done; \
	done
	ls -l $(HANDOFF)

check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF) --design $(DESIGN) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --resets $(RESET_PORTS) --macros $(SRAM)

# The check must reject a model without a reset pin's check and an abstract
# that lacks a pin
check-handoff-fails:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/check_handoff.py tests/cases/handoff_bad --design handoff_bad --modes func \
	     --corners slow --resets rst_n --views netlist lef liberty sdc > $(CHECK_DIR)/handoff_bad.txt 2>&1; then \
	  cat $(CHECK_DIR)/handoff_bad.txt; echo "hand-off check passed bad views"; exit 1; fi
	cat $(CHECK_DIR)/handoff_bad.txt
	grep -q "^FAIL .*handoff_bad_func_slow.lib: reset rst_n has no check" $(CHECK_DIR)/handoff_bad.txt
	grep -q "^FAIL .*handoff_bad.lef: .*q_valid" $(CHECK_DIR)/handoff_bad.txt
	echo "hand-off check rejects tests/cases/handoff_bad"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

early: $(PLACE_DONE)
	signoff run $(CONFIG) --early $(PLACED) --out $(SIGNOFF_DIR)/early

check-floorplan: $(PLACE_DONE)
	mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(PLACED) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.txt 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^NOTE\|CHECK" $(CHECK_DIR)/floorplan.txt; exit $$status

# The same check on the routed layout: the notch from the floorplan's own
# outline, and chains through the buffers and delay cells of the repair
check-floorplan-final: $(FINAL_DONE)
	mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(FINAL_DEF) FLOW_CONFIG=flow/config.mk \
	  openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_final.txt 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^NOTE\|CHECK" $(CHECK_DIR)/floorplan_final.txt; exit $$status

# The check must reject a layout with a row in the notch and a pin on the
# wrong edge, and a routed layout with a cell, a pin, a signal wire and
# supply shapes in or too near the notch
check-floorplan-fails:
	mkdir -p $(CHECK_DIR)
	if LAYOUT_DEF=tests/cases/notch_row.def FLOW_CONFIG=flow/config.mk \
	     openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_bad.txt 2>&1; then \
	  echo "floorplan check passed a bad layout"; exit 1; fi
	grep -q "row .* in the notch" $(CHECK_DIR)/floorplan_bad.txt
	grep -q "vin_sof .* west edge" $(CHECK_DIR)/floorplan_bad.txt
	if LAYOUT_DEF=tests/cases/notch_wire.def FLOW_CONFIG=flow/config.mk \
	     openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_bad_routed.txt 2>&1; then \
	  echo "floorplan check passed a bad routed layout"; exit 1; fi
	grep -q "instance notch_fill lies in the notch" $(CHECK_DIR)/floorplan_bad_routed.txt
	grep -q "pin vin_valid .* lies in the notch" $(CHECK_DIR)/floorplan_bad_routed.txt
	grep -q "wire of west_net on Metal2 enters it" $(CHECK_DIR)/floorplan_bad_routed.txt
	grep -q "VDD Metal5 stripe .* enters it" $(CHECK_DIR)/floorplan_bad_routed.txt
	grep -q "VDD TopMetal1 stripe .* comes within 0.84 um" $(CHECK_DIR)/floorplan_bad_routed.txt
	grep -q "supply pin VDD .* comes within 1.24 um" $(CHECK_DIR)/floorplan_bad_routed.txt
	grep -q "TopMetal1 strap at x = 2592.50 um ends 70.24 um short" $(CHECK_DIR)/floorplan_bad_routed.txt
	echo "floorplan check rejects tests/cases/notch_row.def and tests/cases/notch_wire.def"

slack: $(PLACE_DONE)
	mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; test $$corner = slow || libs="$(FAST_LIBS)"; \
	  LAYOUT_IN=$(RESULTS)/3_place.odb LAYOUT_SDC=$(FUNC_SDC) LAYOUT_PARASITICS=placement \
	    SLACK_REPORT=$(CHECK_DIR)/slack_$$corner.txt LAYOUT_LIBS="$$libs" \
	    $(call layout_script,scripts/layout_slack.tcl,$(CHECK_DIR)/slack_$$corner.log); \
	done
	python3 scripts/check_slack.py $(CHECK_DIR)/slack_slow.txt signoff/pending && \
	  python3 scripts/check_slack.py $(CHECK_DIR)/slack_fast.txt signoff/pending

# The slack check must reject a setup miss that the pending list lacks
memory-liberty-fails:
	mkdir -p $(CHECK_DIR)
	if python3 scripts/memory_liberty.py tests/cases/memory_liberty_wrong_bus.lib $(CHECK_DIR)/memory_liberty_bad.lib; then \
	  echo "memory Liberty copy accepted a limit on the wrong bus"; exit 1; fi
	echo "memory Liberty copy rejects tests/cases/memory_liberty_wrong_bus.lib"

check-slack-fails:
	if python3 scripts/check_slack.py tests/cases/slack_unlisted.txt /dev/null; then \
	  echo "slack check passed an unlisted setup miss"; exit 1; fi
	echo "slack check rejects tests/cases/slack_unlisted.txt"

# The router's rule check on the final database and its unrouted nets, then
# setup and hold on extracted wires in both modes at both corners
check-route: $(FINAL_DONE)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/final_drc.rpt
	DRC_RUN=1 DRC_REPORT=$(CHECK_DIR)/final_drc.rpt LAYOUT_IN=$(RESULTS)/6_final.odb \
	  $(call layout_run,scripts/check_route.tcl,$(CHECK_DIR)/route.txt); \
	  status=$$?; grep "^PASS\|^FAIL\|^drc\|^unrouted" $(CHECK_DIR)/route.txt; exit $$status

# The check must reject a DRC report with a violation and a layout without wires
check-route-fails: $(PLACE_DONE)
	mkdir -p $(CHECK_DIR)
	if DRC_REPORT=tests/cases/route_drc_one.rpt LAYOUT_IN=$(RESULTS)/3_place.odb \
	     $(call layout_run,scripts/check_route.tcl,$(CHECK_DIR)/route_bad.txt); then \
	  echo "route check passed a bad layout"; exit 1; fi
	grep -q "^drc_violations 1$$" $(CHECK_DIR)/route_bad.txt
	grep -q "^unrouted_nets [1-9]" $(CHECK_DIR)/route_bad.txt
	echo "route check rejects tests/cases/route_drc_one.rpt and the unrouted placement"

route-slack: $(FINAL_DONE)
	mkdir -p $(CHECK_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; test $$corner = slow || libs="$(FAST_LIBS)"; \
	    LAYOUT_IN=$(RESULTS)/6_final.odb LAYOUT_SDC=constraints/$$mode.sdc \
	      LAYOUT_PARASITICS=spef LAYOUT_SPEF=$(RESULTS)/6_final.spef \
	      SLACK_REPORT=$(CHECK_DIR)/slack_$${mode}_$$corner.txt LAYOUT_LIBS="$$libs" \
	      $(call layout_script,scripts/layout_slack.tcl,$(CHECK_DIR)/slack_$${mode}_$$corner.log); \
	  done; \
	done
	status=0; for mode in func shift; do for corner in slow fast; do \
	  python3 scripts/check_slack.py $(CHECK_DIR)/slack_$${mode}_$$corner.txt signoff/pending route_$${mode}_$$corner \
	    || status=1; done; done; exit $$status

# The routed netlist against the synthesized one, both without the scan
# outputs and with scan_en low, then the synthesized netlist against the
# RTL as synthesis read it. The proof pairs one clock gate with each
# enable, so the layout's copies of a leaf gate are folded back into it
# first, once each copy is shown to share its gate's clock, enable and test
# enable through buffers alone.
equivalence: $(FINAL_DONE)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/layout/synth $(EQUIV_DIR)/layout/layout $(EQUIV_DIR)/rtl/words $(EQUIV_DIR)/rtl/net
	LAYOUT_IN=$(SYNTH_DIR)/$(DESIGN).v LAYOUT_OUT=$(EQUIV_DIR)/layout/synth/synth.v \
	  DESIGN=$(DESIGN) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(EQUIV_DIR)/layout/synth.log)
	LAYOUT_IN=$(RESULTS)/6_final.odb LAYOUT_OUT=$(EQUIV_DIR)/layout/layout/routed.v FOLD_GATE_COPIES=1 \
	  $(call layout_script,scripts/write_netlist.tcl,$(EQUIV_DIR)/layout/routed.log)
	grep "^gate copies folded" $(EQUIV_DIR)/layout/routed.log
	sed 's#@KIT_DIR@#$(KIT_DIR)#g' tools/equiv_layout.yaml > $(EQUIV_DIR)/layout/job.yaml
	$(call equiv_check,$$(realpath $(EQUIV_DIR)/layout))
	cp $(SYNTH_DIR)/words.v $(EQUIV_DIR)/rtl/words/words.v
	cp $(SYNTH_DIR)/$(DESIGN).v $(EQUIV_DIR)/rtl/net/synth.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/rtl/stages
	sed 's#@KIT_DIR@#$(KIT_DIR)#g' tools/equiv_rtl.yaml > $(EQUIV_DIR)/rtl/job.yaml
	$(call equiv_check,$$(realpath $(EQUIV_DIR)/rtl))

# The fold must refuse a copy whose enable comes from elsewhere
# The port-buffer step of the routed ECO must refuse a port wired past its
# buffer to a gate
port-buffers-fails: $(FINAL_DONE)
	mkdir -p $(CHECK_DIR)/port_bad
	rm -f $(CHECK_DIR)/port_bad/out.odb
	if LAYOUT_IN=$(RESULTS)/6_final.odb LAYOUT_OUT=$(CHECK_DIR)/port_bad/out.odb \
	   ECO_LIBS="$(ECO_SLOW_LIBS)" PORT_BUFFERS_CHECK_ONLY=1 PORT_BUFFERS_SCRIPT=flow/port_buffers.tcl \
	   $(call layout_run,tests/cases/port_meets_logic.tcl,$(CHECK_DIR)/port_bad/check.log); then \
	  rm -f $(CHECK_DIR)/port_bad/out.odb; \
	  echo "the port-buffer step took a port that meets a gate"; exit 1; fi
	grep "now drives" $(CHECK_DIR)/port_bad/check.log \
	  || { tail -20 $(CHECK_DIR)/port_bad/check.log; echo "the bad case made no edit"; exit 1; }
	grep "ports still meet logic" $(CHECK_DIR)/port_bad/check.log \
	  || { tail -20 $(CHECK_DIR)/port_bad/check.log; echo "the step failed, but not on the port"; exit 1; }
	echo "the port-buffer step refuses tests/cases/port_meets_logic.tcl"

equivalence-fold-fails: $(FINAL_DONE)
	mkdir -p $(EQUIV_DIR)/fold_bad
	rm -f $(EQUIV_DIR)/fold_bad/routed.v
	if LAYOUT_IN=$(RESULTS)/6_final.odb LAYOUT_OUT=$(EQUIV_DIR)/fold_bad/routed.v FOLD_GATE_COPIES=1 \
	   NETLIST_SCRIPT=scripts/write_netlist.tcl \
	   $(call layout_run,tests/cases/gate_copy_rewired.tcl,$(EQUIV_DIR)/fold_bad/fold.log); then \
	  echo "the fold took a copy with another enable"; exit 1; fi
	grep "GATE on" $(EQUIV_DIR)/fold_bad/fold.log \
	  || { tail -20 $(EQUIV_DIR)/fold_bad/fold.log; echo "the bad case made no edit"; exit 1; }
	grep -q "^FAIL gate copy .* GATE:" $(EQUIV_DIR)/fold_bad/fold.log \
	  || { tail -20 $(EQUIV_DIR)/fold_bad/fold.log; echo "the fold failed, but not on the copy"; exit 1; }
	echo "the fold refuses tests/cases/gate_copy_rewired.tcl"

# Insertion, skew and fanout per domain on the routed, extracted layout
clock-report-final: $(FINAL_DONE)
	$(MAKE) --no-print-directory clock-report CTS_DB=$(RESULTS)/6_final.odb CTS_SPEF=$(RESULTS)/6_final.spef

picture: $(PLACE_DONE)
	scripts/layout_picture.sh $(PLACED) doc/layout_placed.png

# Supply feed points where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps (plan section 8); the output is committed
power-sources: $(FINAL_DONE)
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/ladyfish_dnc.power.toml

picture-routed: $(FINAL_DONE)
	PICTURE_RESOLUTION=4 scripts/layout_picture.sh $(FINAL_DEF) doc/layout_routed.png

# ----------------------------------------------------------------------------
# Earlier releases, each built from its own commit
# ----------------------------------------------------------------------------

# Each release is checked out of the repository's history into its own
# folder under build/releases and built there by its own Makefile, so that
# nothing of the present tree takes part. Release 1.1 is release 1.0's
# layout with the flush ECO, so its make targets build release 1.0 first.
RELEASES        := build/releases
RELEASE_1.0     := adca6fe
RELEASE_1.1     := b0323d1
RELEASE_1.2     := 3b60217
RELEASE_1.3     := 72719d4
RELEASE_1.4     := 64f257f
RELEASE_1.5     := 0548446
RELEASE_1.1_DEF := $(RELEASES)/1.1/src/build/eco1/orfs/results/ihp-sg13g2/$(DESIGN)/base/6_final.def

.PHONY: release-sources-1.0 release-sources-1.1 release-sources-1.2 release-sources-1.3 release-sources-1.4 \
        release-sources-1.5 release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 \
        signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 \
        handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-1.5

release-sources-1.0 release-sources-1.1 release-sources-1.2 release-sources-1.3 release-sources-1.4 \
release-sources-1.5: release-sources-%:
	git rev-parse --verify -q "$(RELEASE_$*)^{commit}" > /dev/null \
	  || { echo "commit $(RELEASE_$*) of release $* is not in this repository's history"; exit 1; }
	test "$$(cat $(RELEASES)/$*/commit 2>/dev/null)" = "$$(git rev-parse $(RELEASE_$*))" || { \
	  rm -rf $(RELEASES)/$*; \
	  mkdir -p $(RELEASES)/$*/src; \
	  git archive $(RELEASE_$*) | tar -x -C $(RELEASES)/$*/src; \
	  git rev-parse $(RELEASE_$*) > $(RELEASES)/$*/commit; }

# Final databases
release-1.0: release-sources-1.0
	$(MAKE) --no-print-directory -C $(RELEASES)/1.0/src final THREADS=$(THREADS)

release-1.1: release-sources-1.1
	$(MAKE) --no-print-directory -C $(RELEASES)/1.1/src final eco-final THREADS=$(THREADS)

release-1.2: release-sources-1.2
	$(MAKE) --no-print-directory -C $(RELEASES)/1.2/src final THREADS=$(THREADS)

release-1.3: release-sources-1.3
	$(MAKE) --no-print-directory -C $(RELEASES)/1.3/src final THREADS=$(THREADS)

release-1.4: release-sources-1.4
	$(MAKE) --no-print-directory -C $(RELEASES)/1.4/src final THREADS=$(THREADS)

release-1.5: release-sources-1.5
	$(MAKE) --no-print-directory -C $(RELEASES)/1.5/src final THREADS=$(THREADS)

# Sign-off and hand-off views, as each release's own Makefile makes them
signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5: signoff-%: release-%
	$(MAKE) --no-print-directory -C $(RELEASES)/$*/src signoff THREADS=$(THREADS)

handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-1.5: handoff-%: release-%
	$(MAKE) --no-print-directory -C $(RELEASES)/$*/src handoff THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The layout rebuilt to GDS from committed files and release 1.1's final
# database rebuilt from its commit, for the frozen pins and outline; then
# the sign-off command in full and the project's own checks on the final
# layout. Every step runs, and any failure fails the target.
# Twelve parallel checks ran out of 47 GB of memory; five fit
SIGNOFF_JOBS ?= 5
signoff: $(FINAL_DONE) release-1.1
	test -s $(RELEASE_1.1_DEF)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/full || status=1; \
	for check in scan-shift reset-x clock-report-final check-floorplan check-floorplan-final \
	             power-breakdown load-counts; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

ci: bench early check-floorplan check-floorplan-fails slack check-slack-fails check-clocks-fails \
    check-route check-route-fails route-slack clock-report-final equivalence equivalence-fold-fails port-buffers-fails \
    scan-shift scan-shift-fails reset-x reset-x-fails check-clock-bounds check-clock-bounds-fails \
    equivalence-units equivalence-units-fails check-handoff-fails memory-liberty-fails \
    flush-bench flush-bench-fails field-control-unit field-control-unit-fails notice-bench notice-bench-fails \
    check-floorplan-final power-breakdown-fails load-counts survivor-tests survivor-tests-fails \
    lanes-one-bench lanes-one-bench-fails

clean:
	rm -rf $(BUILD) $(RELEASES) $(SIGNOFF_DIR)/bench $(SIGNOFF_DIR)/early
