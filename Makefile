# ============================================================================
# Makefile : ladyfish_dnc synthesis, layout and checks
# ============================================================================

DESIGN      := ladyfish_dnc
export FLOW_HOME ?= /opt/orfs/flow
BUILD       ?= build/flow
SIGNOFF_DIR ?= build/signoff
THREADS     ?= 6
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

include tools/tools.mk

.PHONY: all synth floorplan place early check-floorplan check-floorplan-fails slack check-slack-fails picture equivalence tools-present bench ci clean
all: place

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs, or of an earlier stage's
# inputs, changes. Each stamp is named after the hash of those inputs.
HASH := python3 scripts/stage_hash.py

synth_hash     := $(shell $(HASH) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk@ tools/tools.mk@Synthesis)
floorplan_hash := $(shell $(HASH) =$(synth_hash) tools/tools.mk@Layout flow/config.mk@ flow/config.mk@Libraries \
                    flow/config.mk@Constraints flow/config.mk@Floorplan flow/tracks.tcl flow/floorplan.tcl \
                    flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_check.tcl)
place_hash     := $(shell $(HASH) =$(floorplan_hash) flow/config.mk@Placement flow/place.tcl \
                    flow/post_global_place.tcl flow/macro_registers.tcl \
                    flow/scan_stitch.tcl tools/resize.tcl scripts/write_def.tcl)

SYNTH_DONE     := $(STAMPS)/synth.$(synth_hash)
FLOORPLAN_DONE := $(STAMPS)/floorplan.$(floorplan_hash)
PLACE_DONE     := $(STAMPS)/place.$(place_hash)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DONE)

$(SYNTH_DONE):
	rm -rf $(SYNTH_DIR) $(STAMPS)/synth.*
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(call synthesize,$(SYNTH_DIR))
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	touch $@

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan flops and power grid
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DONE)

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	rm -f $(STAMPS)/floorplan.*
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call flow_steps,do-1_synth do-floorplan)
	touch $@

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

place: $(PLACE_DONE)

$(PLACE_DONE): | $(FLOORPLAN_DONE)
	rm -f $(STAMPS)/place.*
	$(call flow_steps,do-place)
	LAYOUT_IN=$(RESULTS)/3_place.odb LAYOUT_OUT=$(PLACED) \
	  $(call layout_script,scripts/write_def.tcl,$(RESULTS)/3_place_def.log)
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/bench

early: $(PLACE_DONE)
	signoff run $(CONFIG) --early $(PLACED) --out $(SIGNOFF_DIR)/early

check-floorplan: $(PLACE_DONE)
	mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(PLACED) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.txt 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^NOTE\|CHECK" $(CHECK_DIR)/floorplan.txt; exit $$status

# The check must reject a layout with a row in the notch and a pin on the wrong edge
check-floorplan-fails:
	mkdir -p $(CHECK_DIR)
	if LAYOUT_DEF=tests/cases/notch_row.def FLOW_CONFIG=flow/config.mk \
	     openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_bad.txt 2>&1; then \
	  echo "floorplan check passed a bad layout"; exit 1; fi
	grep -q "row .* in the notch" $(CHECK_DIR)/floorplan_bad.txt
	grep -q "vin_sof .* west edge" $(CHECK_DIR)/floorplan_bad.txt
	echo "floorplan check rejects tests/cases/notch_row.def"

slack: $(PLACE_DONE)
	mkdir -p $(CHECK_DIR)
	LAYOUT_IN=$(RESULTS)/3_place.odb LAYOUT_SDC=$(FUNC_SDC) SLACK_REPORT=$(CHECK_DIR)/slack.txt \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call layout_script,scripts/place_slack.tcl,$(CHECK_DIR)/slack.log)
	python3 scripts/check_slack.py $(CHECK_DIR)/slack.txt signoff/pending

# The placed netlist against the synthesized one, both without the scan
# outputs and with scan_en low, then the synthesized netlist against the
# RTL as synthesis read it
equivalence: $(PLACE_DONE)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/layout/synth $(EQUIV_DIR)/layout/layout $(EQUIV_DIR)/rtl/words $(EQUIV_DIR)/rtl/net
	LAYOUT_IN=$(SYNTH_DIR)/$(DESIGN).v LAYOUT_OUT=$(EQUIV_DIR)/layout/synth/synth.v \
	  DESIGN=$(DESIGN) LEFS="$(LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call layout_script,scripts/write_netlist.tcl,$(EQUIV_DIR)/layout/synth.log)
	LAYOUT_IN=$(RESULTS)/3_place.odb LAYOUT_OUT=$(EQUIV_DIR)/layout/layout/placed.v \
	  $(call layout_script,scripts/write_netlist.tcl,$(EQUIV_DIR)/layout/placed.log)
	sed 's#@KIT_DIR@#$(KIT_DIR)#g' tools/equiv_layout.yaml > $(EQUIV_DIR)/layout/job.yaml
	$(call equiv_check,$$(realpath $(EQUIV_DIR)/layout))
	cp $(SYNTH_DIR)/words.v $(EQUIV_DIR)/rtl/words/words.v
	cp $(SYNTH_DIR)/$(DESIGN).v $(EQUIV_DIR)/rtl/net/synth.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/rtl/stages
	sed 's#@KIT_DIR@#$(KIT_DIR)#g' tools/equiv_rtl.yaml > $(EQUIV_DIR)/rtl/job.yaml
	$(call equiv_check,$$(realpath $(EQUIV_DIR)/rtl))

# The slack check must reject a setup miss that the pending list lacks
check-slack-fails:
	if python3 scripts/check_slack.py tests/cases/slack_unlisted.txt /dev/null; then \
	  echo "slack check passed an unlisted setup miss"; exit 1; fi
	echo "slack check rejects tests/cases/slack_unlisted.txt"

picture: $(PLACE_DONE)
	scripts/layout_picture.sh $(PLACED) doc/layout_placed.png

ci: bench place early check-floorplan check-floorplan-fails slack check-slack-fails equivalence

clean:
	rm -rf $(BUILD) $(SIGNOFF_DIR)/bench $(SIGNOFF_DIR)/early
