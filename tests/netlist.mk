# ============================================================================
# netlist.mk : scan shift and reset checks on a layout netlist
# ============================================================================

include tools/netlist_sim.mk

# A Verilog netlist (NETLIST) or a saved layout to write one from (NETLIST_DB)
NETLIST_DB  ?= $(RESULTS)/6_final.odb
NETLIST_SIM := $(BUILD)/netlist_sim
SCAN_DIR    := $(NETLIST_SIM)/scan
RESET_DIR   := $(NETLIST_SIM)/reset
SIM_NETLIST := $(if $(NETLIST),$(NETLIST),$(NETLIST_SIM)/netlist.v)

.PHONY: sim-netlist scan-shift scan-shift-fails reset-x reset-x-fails

# The netlist is written again on every call, because NETLIST_DB may name
# a layout older than the last netlist
sim-netlist:
ifeq ($(NETLIST),)
	@test -f $(NETLIST_DB) || { echo "no layout $(NETLIST_DB): give NETLIST_DB or NETLIST"; exit 1; }
	mkdir -p $(NETLIST_SIM)
	LAYOUT_IN=$(NETLIST_DB) LAYOUT_OUT=$(SIM_NETLIST) \
	  $(call layout_script,tests/scan/write_netlist.tcl,$(NETLIST_SIM)/netlist.log)
else
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
endif

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift: sim-netlist
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SIM_NETLIST) --header $(SCAN_DIR)/scan_chains.svh \
	  --list $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.log; \
	  status=$$?; cat $(SCAN_DIR)/chains.log; exit $$status
	$(call netlist_sim,scan_shift_tb,tests/scan/scan_shift_tb.sv,$(SIM_NETLIST),$(SCAN_DIR),$(SCAN_DIR)/sim.log); \
	  status=$$?; tail -22 $(SCAN_DIR)/sim.log; exit $$status

# The middle flop of chain 5 with its scan enable tied low still traces as
# a chain, so the simulation alone must find it
scan-shift-fails: sim-netlist
	rm -rf $(SCAN_DIR)_fault
	mkdir -p $(SCAN_DIR)_fault
	python3 scripts/scan_chains.py $(SIM_NETLIST) --list $(SCAN_DIR)_fault/good_chains.txt > /dev/null || true
	python3 tests/cases/netlist_fault.py scan-enable $(SIM_NETLIST) $(SCAN_DIR)_fault/netlist.v \
	  --chains $(SCAN_DIR)_fault/good_chains.txt
	python3 scripts/scan_chains.py $(SCAN_DIR)_fault/netlist.v --header $(SCAN_DIR)_fault/scan_chains.svh \
	  > $(SCAN_DIR)_fault/chains.log || true
	grep -q "^ *5 *[1-9][0-9]* " $(SCAN_DIR)_fault/chains.log
	if $(call netlist_sim,scan_shift_tb,tests/scan/scan_shift_tb.sv,$(SCAN_DIR)_fault/netlist.v,$(SCAN_DIR)_fault,$(SCAN_DIR)_fault/sim.log); then \
	  echo "scan shift passed a flop with its scan enable tied low"; exit 1; fi
	grep -E "^ +5 +[0-9]+ .*FAIL$$" $(SCAN_DIR)_fault/sim.log
	echo "scan shift rejects chain 5 with a flop out of shift"

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------

reset-x: sim-netlist
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)
	python3 scripts/clock_gates.py $(SIM_NETLIST) --header $(RESET_DIR)/clock_gates.svh
	$(call netlist_sim,reset_x_tb,tests/reset/reset_x_tb.sv,$(SIM_NETLIST),$(RESET_DIR),$(RESET_DIR)/sim.log); \
	  status=$$?; tail -24 $(RESET_DIR)/sim.log; exit $$status

# An X into the vout reset synchronizer must show on the vout outputs, and
# an X on a FIFO entry's gate enable must be found
reset-x-fails: sim-netlist
	rm -rf $(RESET_DIR)_fault $(RESET_DIR)_gate
	mkdir -p $(RESET_DIR)_fault $(RESET_DIR)_gate
	python3 tests/cases/netlist_fault.py gate-enable $(SIM_NETLIST) $(RESET_DIR)_gate/netlist.v
	python3 scripts/clock_gates.py $(RESET_DIR)_gate/netlist.v --header $(RESET_DIR)_gate/clock_gates.svh
	if $(call netlist_sim,reset_x_tb,tests/reset/reset_x_tb.sv,$(RESET_DIR)_gate/netlist.v,$(RESET_DIR)_gate,$(RESET_DIR)_gate/sim.log); then \
	  echo "reset check passed an unknown clock gate enable"; exit 1; fi
	grep -m 1 "clock gate enable .* is unknown" $(RESET_DIR)_gate/sim.log
	python3 tests/cases/netlist_fault.py reset-input $(SIM_NETLIST) $(RESET_DIR)_fault/netlist.v
	python3 scripts/clock_gates.py $(RESET_DIR)_fault/netlist.v --header $(RESET_DIR)_fault/clock_gates.svh
	if $(call netlist_sim,reset_x_tb,tests/reset/reset_x_tb.sv,$(RESET_DIR)_fault/netlist.v,$(RESET_DIR)_fault,$(RESET_DIR)_fault/sim.log); then \
	  echo "reset check passed an unknown vout reset"; exit 1; fi
	grep -m 3 "vout_[a-z]* is" $(RESET_DIR)_fault/sim.log
	echo "reset check rejects an unknown vout reset and an unknown clock gate enable"
