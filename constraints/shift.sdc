# ============================================================================
# shift.sdc : scan shift constraints of ladyfish_dnc
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every test clock mux selects cfg_clk, so it is the only clock in this mode
create_clock -name cfg_clk -period 40.000 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks cfg_clk]

# Test clock muxes select cfg_clk and the root gate is held open
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SCD
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# The memories' Liberty states the 64 fF read data limit as 6.4e-14 pF, so
# the limit is given here
set_max_capacitance 0.064 [get_pins *.u_macro/A_DOUT*]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# cfg_clk : test port
# ----------------------------------------------------------------------------

set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# cfg_clk : functional ports
# ----------------------------------------------------------------------------

# Functional ports carry no test data in shift. The tester holds its inputs and
# ignores its outputs, and every one keeps half a cfg_clk period so that nothing
# at the pins is left untimed.
set functional_in [get_ports {vin_data[*] vin_valid vin_sof vin_sol
                              axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid
                              axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
                              cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set functional_out [get_ports {vout_data[*] vout_de vout_hsync vout_vsync vout_field
                               axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                               axi_awcache[*] axi_awprot[*] axi_awvalid
                               axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
                               axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                               axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready
                               cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 20.0 $functional_in
set_input_delay {*}$outside -min 0.0 $functional_in
set_output_delay {*}$outside -max 20.0 $functional_out
set_output_delay {*}$outside -min 0.0 $functional_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# In test mode every domain is reset from rst_cfg_n past its synchronizer, and
# the other reset ports clear only their synchronizers' own flops. All of them
# are asynchronous, so the path from each pin is only bounded.
set resets [get_ports {rst_core_n rst_vin_n rst_vout_n rst_mem_n rst_cfg_n}]
set_max_delay 9.259 -ignore_clock_latency -from $resets
# The tester releases every reset long before the first shift edge
set_false_path -hold -from $resets
