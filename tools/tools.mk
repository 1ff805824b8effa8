# ============================================================================
# tools.mk : command lines of gatesyn, laypnr and eqcheck
# ============================================================================

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck

KIT_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM      = RM_IHPSG13_1P_1024x64_c2_bm_bist
SLOW_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
LEFS      = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/lef/$(SRAM).lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,OUTPUT_DIR)
synthesize = DESIGN=$(DESIGN) SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) \
             SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_FILES="$(RTL_FILES)" \
             SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
             $(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 \
             || { tail -20 $(1)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# OpenROAD-flow-scripts with laypnr in place of openroad; $(call flow_steps,STEPS)
# The tree builder keeps the clock structure that flow/clock_trunk.tcl
# builds (-keep_tree), and adds no rule of its own to its nets
PNR_CTS_ARGS = -keep_tree -apply_ndr none
flow_steps = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
             OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CTS_ARGS="$(PNR_CTS_ARGS)" $(1)

# A Tcl script of OpenROAD commands on a saved stage; $(call layout_run,SCRIPT,LOG)
# leaves the exit status to the caller, $(call layout_script,SCRIPT,LOG) stops on it
layout_run    = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
layout_script = $(call layout_run,$(1),$(2)) || { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------

# The repair reads the memory's Liberty from a run-time copy whose read data
# capacitance limit is in the file's unit (scripts/memory_liberty.py).
ECO_LIB_DIR   = $(BUILD)/libs
ECO_SLOW_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
ECO_FAST_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ECO_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib

# Sign-off times the slow corner on the nominal extraction times 1.12, so the
# repair keeps 15% of each capacitance limit and 10% of the slew limit in
# hand on the nominal one. At the fast corner it takes 0.88 times, which read
# one memory address pin's hold about 0.11 ns below the flow's extraction
# (run 92), so hold keeps 0.12 ns in hand.
ECO_HOLD_MARGIN ?= 0.12
ECO_CAP_MARGIN  ?= 15
ECO_SLEW_MARGIN ?= 10

# One mode and corner, with the setup slack to keep in hand (ns);
# $(call layout_eco,IN,OUT,SDC,LIBS,LOG,SETUP_MARGIN)
layout_eco = LAYOUT_IN=$(1) LAYOUT_OUT=$(2) LAYOUT_SDC=$(3) ECO_LIBS="$(4)" ECO_SETUP_MARGIN=$(6) \
             ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
             ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) DONT_USE_CELLS="$(ECO_DONT_USE)" \
             $(call layout_script,tools/eco.tcl,$(5))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# A job file of tools/, as job.yaml in the folder given; $(call equiv_check,DIR)
equiv_check = cd $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
              status=$$?; tail -5 eqcheck.log; exit $$status; }

# ----------------------------------------------------------------------------
# Equivalence unit by unit
# ----------------------------------------------------------------------------

# The RTL elaborated with every module kept, to find the top's units;
# $(call elaborate_hierarchy,OUTPUT)
elaborate_hierarchy = $(SYNTH_EXE) elab --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --keep-hier \
                      --ignore-assertions -o $(1) $(RTL_FILES) > $(1).log 2>&1 \
                      || { tail -20 $(1).log; exit 1; }

# $(call synthesize_units,OUTPUT_DIR,UNIT_MODULES)
synthesize_units = DESIGN=$(DESIGN) SYNTH_DIR=$(1) SYNTH_UNITS="$(2)" SYNTH_THREADS=$(THREADS) \
                   SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_FILES="$(RTL_FILES)" \
                   SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
                   $(SYNTH_EXE) tools/synth_units.tcl > $(1)/synth.log 2>&1 \
                   || { tail -20 $(1)/synth.log; exit 1; }

# Reference of one module as DIR/ref/ref.v, with the parameters and boxes
# given; $(call unit_reference,DIR,MODULE,PARAMETERS,BOXES) leaves the
# exit status to the caller
unit_reference = mkdir -p $(1)/ref && $(SYNTH_EXE) ref --top $(2) \
                 $$(for value in $(3); do printf -- '-G %s ' "$$value"; done) \
                 $$(for box in $(4); do printf -- '--blackbox %s ' "$$box"; done) \
                 --boxes-by-parameters --ignore-assertions $(addprefix --lib ,$(SLOW_LIBS)) \
                 -o $(1)/ref/ref.v --findings $(1)/ref/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1

# Job of DIR, the netlist being DIR/net/net.v; $(call unit_job,DIR,MODULE,NETLIST_MODULE,CLOCKS)
# A read past an array's end (finding "x Index") is x in the reference and
# a fixed value in the netlist, so only such a unit lets an x of the RTL
# take any value (golden_x: dont_care); elsewhere the netlist must agree
# for every value of an x. DIR/x_rule.txt names the choice.
unit_job = { golden_x=free; grep -q '^x Index' $(1)/ref/findings.txt && golden_x=dont_care; \
           test $$golden_x = free && echo "every value" > $(1)/x_rule.txt || echo "any value" > $(1)/x_rule.txt; \
           sed -e 's|@KIT_DIR@|$(KIT_DIR)|g' -e "s|@GOLDEN_TOP@|$(2)|" -e "s|@CANDIDATE_TOP@|$(3)|" \
               -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@CLOCKS@|$$(echo $(4) | sed 's/ /, /g')|" \
               tools/equiv_unit.yaml > $(1)/job.yaml; }

# Job of DIR, the unit netlist being DIR/units/units.v and the flat one
# DIR/flat/flat.v; $(call units_tie_job,DIR,CLOCKS)
units_tie_job = sed -e 's|@KIT_DIR@|$(KIT_DIR)|g' -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' \
                    -e "s|@CLOCKS@|$$(echo $(2) | sed 's/ /, /g')|" tools/equiv_units_tie.yaml > $(1)/job.yaml

# The job of DIR, quiet, with the exit status left to the caller: 0 is a
# proof, 1 a difference, 2 no answer, 3 to 5 a job that could not run
equiv_run      = (cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1)
EQUIV_DIFFERS  = 1
equiv_summary  = grep -h "Found difference\|suspect:\|Verdict:" $(1)/eqcheck.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'

# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------

TOOL_COMMANDS = $(SYNTH_EXE) laypnr $(EQUIV_EXE) openroad signoff

tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOL_COMMANDS)"

# ----------------------------------------------------------------------------
# Synthesis and layout steps of an ECO
# ----------------------------------------------------------------------------

# The release's synthesis of other sources; $(call synthesize_files,OUTPUT_DIR,FILES)
synthesize_files = DESIGN=$(DESIGN) SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) \
                   SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_FILES="$(2)" \
                   SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
                   $(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 \
                   || { tail -20 $(1)/synth.log; exit 1; }

# Flow steps in another work folder; $(call flow_steps_in,WORK_HOME,STEPS)
flow_steps_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1)) \
                OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(2)

# ----------------------------------------------------------------------------
# Equivalence of an ECO
# ----------------------------------------------------------------------------

# A job file of tools/ as DIR/job.yaml, with the session's thread count;
# $(call eco_equiv_job,JOB,DIR)
eco_equiv_job = sed -e 's|@KIT_DIR@|$(KIT_DIR)|g' -e 's|^threads: .*|threads: $(THREADS)|' tools/$(1) > $(2)/job.yaml

# The unit macros above, with the RTL files given
# $(call elaborate_hierarchy_files,OUTPUT,FILES)
elaborate_hierarchy_files = $(SYNTH_EXE) elab --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --keep-hier \
                            --ignore-assertions -o $(1) $(2) > $(1).log 2>&1 \
                            || { tail -20 $(1).log; exit 1; }

# $(call synthesize_units_files,OUTPUT_DIR,UNIT_MODULES,FILES)
synthesize_units_files = DESIGN=$(DESIGN) SYNTH_DIR=$(1) SYNTH_UNITS="$(2)" SYNTH_THREADS=$(THREADS) \
                         SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_FILES="$(3)" \
                         SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
                         $(SYNTH_EXE) tools/synth_units.tcl > $(1)/synth.log 2>&1 \
                         || { tail -20 $(1)/synth.log; exit 1; }

# $(call unit_reference_files,DIR,MODULE,PARAMETERS,BOXES,FILES)
unit_reference_files = mkdir -p $(1)/ref && $(SYNTH_EXE) ref --top $(2) \
                       $$(for value in $(3); do printf -- '-G %s ' "$$value"; done) \
                       $$(for box in $(4); do printf -- '--blackbox %s ' "$$box"; done) \
                       --boxes-by-parameters --ignore-assertions $(addprefix --lib ,$(SLOW_LIBS)) \
                       -o $(1)/ref/ref.v --findings $(1)/ref/findings.txt $(5) > $(1)/ref.log 2>&1

# Job of DIR, one unit of two unit netlists, the release's as DIR/net/net.v
# and the ECO's as DIR/eco/net.v;
# $(call unit_release_job,DIR,MODULE,CLOCKS)
unit_release_job = sed -e 's|@KIT_DIR@|$(KIT_DIR)|g' -e "s|@TOP@|$(2)|" \
                       -e "s|@CLOCKS@|$$(echo $(3) | sed 's/ /, /g')|" tools/equiv_unit_release.yaml > $(1)/job.yaml

# Points that the difference in DIR names, one a line; $(call equiv_points,DIR)
equiv_points = sed -n -e 's/.*Found difference for PO: \([^ ]*\).*/\1/p' \
                      -e 's/.*points that differ[^:]*: \(.*\)/\1/p' $(1)/eqcheck.log \
               | sed 's/ and [0-9]* more$$//' | tr ',' '\n' | sed 's/^ *//' | sort -u

# ----------------------------------------------------------------------------
# Equivalence of a unit across releases
# ----------------------------------------------------------------------------

# Job of DIR, the older release's unit as DIR/golden/net.v and the newer
# one's as DIR/candidate/net.v, registers paired and clock gates read as
# enables; $(call unit_gated_job,DIR,GOLDEN_TOP,CANDIDATE_TOP,CLOCKS,THREADS)
unit_gated_job = sed -e 's|@KIT_DIR@|$(KIT_DIR)|g' -e "s|@GOLDEN_TOP@|$(2)|" -e "s|@CANDIDATE_TOP@|$(3)|" \
                     -e "s|@CLOCKS@|$$(echo $(4) | sed 's/ /, /g')|" -e 's|@THREADS@|$(5)|' \
                     tools/equiv_unit_gated.yaml > $(1)/job.yaml

# Number of points that the difference in DIR counts, whether or not the
# log names them all; $(call equiv_point_count,DIR)
equiv_point_count = sed -n 's/.*points that differ[^(]*(\([0-9]*\)):.*/\1/p' $(1)/eqcheck.log | head -1

# A netlist with its registers named as in the RTL, without the cell kind
# that synthesis appends ($_DFFE_PN0P_ and the like), so that a register
# whose enable became a clock gate keeps its name;
# $(call register_names,NETLIST,OUTPUT)
register_names = sed 's/\$$_DFFE*_[NP01]*_ / /' $(1) > $(2)

# Points of DIR's report and log, one a line with the side that holds
# them: both for a point that differs, golden or candidate for a register
# without partner (clock gates aside). Fails where fewer points are named
# than were found; $(call equiv_report_points,DIR)
equiv_report_points = python3 -c 'import json, re, sys; \
  report = json.load(open(sys.argv[1] + "/eqcheck_report.json")); diagnosis = report.get("diagnosis") or {}; \
  failing = {entry["golden"] for entry in diagnosis.get("failing") or []}; \
  failing |= {entry["golden"] for entry in (report.get("comparison") or {}).get("differences") or []}; \
  failing |= set(re.findall(r"Found difference for PO: (\S+)", open(sys.argv[1] + "/eqcheck.log").read())); \
  unmatched = [entry["register"] + "\t" + entry["design"] for entry in diagnosis.get("unmatched") or [] \
               if not entry["cause"].startswith("gate")]; \
  [print(line) for line in sorted(name + "\tboth" for name in failing) + unmatched]; \
  sys.exit(len(failing) < (diagnosis.get("failing_found") or 0))' $(1)
