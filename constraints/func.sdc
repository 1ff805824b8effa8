# ============================================================================
# func.sdc : functional mode constraints of ladyfish_dnc
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

#              name      period   setup   hold
set clocks {
               core_clk   9.259   0.278   0.050
               vin_clk   13.468   0.405   0.050
               vout_clk  13.468   0.405   0.050
               mem_clk   10.000   0.300   0.050
               cfg_clk   40.000   1.200   0.050
}
foreach {name period setup hold} $clocks {
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
}

# Test clock muxes pass the functional clocks and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
# Shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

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
# vin_clk : video in
# ----------------------------------------------------------------------------

# The receiver forwards vin_clk with the data, so the window counts from the clock pin
set video_in [get_ports {vin_data[*] vin_valid vin_sof vin_sol}]
set_input_delay -clock vin_clk -max 5.4 $video_in
set_input_delay -clock vin_clk -min 1.0 $video_in

# ----------------------------------------------------------------------------
# vout_clk : video out
# ----------------------------------------------------------------------------

set video_out [get_ports {vout_data[*] vout_de vout_hsync vout_vsync vout_field}]
set outside [at_mean_arrival vout_clk]
set_output_delay {*}$outside -max 4.7 $video_out
set_output_delay {*}$outside -min 0.0 $video_out

# ----------------------------------------------------------------------------
# mem_clk : AXI4 master
# ----------------------------------------------------------------------------

set axi_in [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid
                       axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                        axi_awcache[*] axi_awprot[*] axi_awvalid
                        axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
                        axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                        axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready}]
set outside [at_mean_arrival mem_clk]
set_input_delay {*}$outside -max 4.0 $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set_output_delay {*}$outside -max 4.0 $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# ----------------------------------------------------------------------------
# cfg_clk : register port and test port
# ----------------------------------------------------------------------------

set register_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 20.0 $register_in
set_input_delay {*}$outside -min 0.0 $register_in
set_output_delay {*}$outside -max 20.0 $register_out
set_output_delay {*}$outside -min 0.0 $register_out

# ----------------------------------------------------------------------------
# Test port and scan paths
# ----------------------------------------------------------------------------

# scan_in carries no data in this mode and reaches only the SCD pins of the
# chain heads, so it is bounded like an asynchronous input, without hold.
# scan_out is held at 0 by scan_en and needs no budget.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check on an input that carries no data
set_false_path -hold -from [get_ports {scan_in[*]}]

# A lockup latch joins two domains' scan flops, and scan_en holds every SCD
# unused in this mode, so each such path is bounded like a crossing. The
# latches exist once the chains are stitched.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
  set_max_delay 9.259 -ignore_clock_latency -through $lockups

  # Hold stays timed where a lockup joins flops of one clock. Between two of
  # the asynchronous clocks there is no edge to hold against, as for every
  # other crossing below.
  set domains {core_clk vin_clk vout_clk mem_clk cfg_clk}
  foreach launch $domains {
    foreach capture $domains {
      if {$launch ne $capture} {
        set_false_path -hold -from [get_clocks $launch] -through $lockups -to [get_clocks $capture]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Reset ports assert asynchronously and release through a synchronizer in their
# own domain, so the path from the pin is only bounded to one core_clk period
set resets [get_ports {rst_core_n rst_vin_n rst_vout_n rst_mem_n rst_cfg_n}]
set_max_delay 9.259 -ignore_clock_latency -from $resets
# The synchronizer's first stage takes the release, so no hold check applies
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

#                launch    capture    reason
set crossings {
                 vin_clk   core_clk   "input FIFO storage and Gray write pointer"
                 vin_clk   cfg_clk    "overflow event synchronizer"
                 core_clk  vin_clk    "input FIFO read pointer and flush, clock monitor reset"
                 core_clk  mem_clk    "write FIFO storage, command FIFOs and their pointers"
                 core_clk  cfg_clk    "status and event synchronizers"
                 mem_clk   core_clk   "previous-field FIFO storage, pointers and field events"
                 mem_clk   vout_clk   "output FIFO storage and pointers"
                 mem_clk   cfg_clk    "AXI error and field complete events"
                 vout_clk  core_clk   "field record bus synchronizer"
                 vout_clk  mem_clk    "output command FIFO storage and pointers"
                 vout_clk  cfg_clk    "underrun event and status synchronizers"
                 cfg_clk   core_clk   "configuration load and core run enable"
                 cfg_clk   mem_clk    "configuration load"
                 cfg_clk   vout_clk   "configuration load"
}
foreach {launch capture reason} $crossings {
  # Every crossing lands on a synchronizer or on data that one qualifies, so it is
  # bounded to one core_clk period to keep the bits of a word together, without hold
  set_max_delay 9.259 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
