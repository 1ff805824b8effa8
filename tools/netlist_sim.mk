# ============================================================================
# netlist_sim.mk : Poppy command lines for netlist and RTL simulation
# ============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 3
PDK_ROOT    ?= /opt/pdk

# The kit's models, read where they lie. FUNCTIONAL selects the memory
# model without timing checks, and -nospecify runs every cell in zero
# delay from X.
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS    = $(CELL_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(CELL_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(CELL_MODEL_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(CELL_MODEL_DIR)/sg13g2_sram/verilog/$(SRAM).v

# Four-state run of a testbench on a netlist; $(call netlist_sim,TOP,TESTBENCH,NETLIST,INCLUDE_DIR,LOG)
netlist_sim = $(SIM_EXE) sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
              --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -I $(4) \
              $(CELL_MODELS) $(3) $(2) --top $(1) > $(5) 2>&1

# Four-state run of a testbench on the RTL, with the kit's models for the
# cells that the wrappers instantiate; $(call rtl_sim,TOP,FILES,OPTIONS,LOG)
rtl_sim = $(SIM_EXE) sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
          --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
          $(CELL_MODELS) $(2) --top $(1) $(3) > $(4) 2>&1
