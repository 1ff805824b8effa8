==============================
ladyfish_dnc interface
==============================

1. Ports
========

Every input is sampled on the rising edge of its clock and every output changes after the
rising edge of its clock. Active-low resets are asynchronous.

.. table:: Ports

   ==================  =====  ===  ========  ========================================================
   Port                Width  Dir  Clock     Function
   ==================  =====  ===  ========  ========================================================
   core_clk            1      in             core clock, 108 MHz
   vin_clk             1      in             input video clock, forwarded with the data
   vout_clk            1      in             output video clock
   mem_clk             1      in             AXI clock
   cfg_clk             1      in             register port clock, scan shift clock
   rst_core_n          1      in             core domain reset
   rst_vin_n           1      in             input domain reset
   rst_vout_n          1      in             output domain reset
   rst_mem_n           1      in             AXI domain reset, the link's ARESETn
   rst_cfg_n           1      in             register domain reset
   vin_data            160    in   vin_clk   eight pixels {C, Y}, pixel 0 in bits 19 .. 0
   vin_valid           1      in   vin_clk   vin_data holds a word
   vin_sof             1      in   vin_clk   first word of a frame (with vin_valid)
   vin_sol             1      in   vin_clk   first word of a row (with vin_valid)
   vout_data           20     out  vout_clk  one pixel {C, Y}, blank level when vout_de is low
   vout_de             1      out  vout_clk  active pixel
   vout_hsync          1      out  vout_clk  line sync, clocks 2008 .. 2051 of each line
   vout_vsync          1      out  vout_clk  first line of each field
   vout_field          1      out  vout_clk  0 for a top field, 1 for a bottom field
   axi_aw*             64     out  mem_clk   AXI4 write address (awid 2, awaddr 32, awlen 8, awsize 3,
                                             awburst 2, awcache 4, awprot 3, awvalid), awready in
   axi_w*              74     out  mem_clk   AXI4 write data (wdata 64, wstrb 8, wlast, wvalid), wready in
   axi_b*              5      in   mem_clk   AXI4 write response (bid 2, bresp 2, bvalid), bready out
   axi_ar*             64     out  mem_clk   AXI4 read address, as for write, arready in
   axi_r*              70     in   mem_clk   AXI4 read data (rid 2, rdata 64, rresp 2, rlast, rvalid), rready out
   cfg_req             1      in   cfg_clk   register request, held until cfg_ack
   cfg_we              1      in   cfg_clk   1 for a write
   cfg_addr            8      in   cfg_clk   byte address of a 32-bit register
   cfg_wdata           32     in   cfg_clk   write data
   cfg_ack             1      out  cfg_clk   one-cycle acknowledge
   cfg_rdata           32     out  cfg_clk   read data, valid with cfg_ack
   test_mode           1      in             1 in scan shift and capture, 0 in functional use
   scan_en             1      in   cfg_clk   scan shift enable
   scan_in             16     in   cfg_clk   scan chain inputs
   scan_out            16     out  cfg_clk   scan chain outputs, 0 in functional use
   ==================  =====  ===  ========  ========================================================

2. Register port
================

The host raises cfg_req with cfg_we, cfg_addr and cfg_wdata, and holds them until it samples
cfg_ack high. The block samples the request in the first cycle in which cfg_req is high and
the port is idle, performs the access at that edge, and drives cfg_ack high for exactly the
one cycle that follows that edge, with cfg_rdata valid in the same cycle (for a write,
cfg_rdata is 0). The host lowers cfg_req in the cycle after it samples cfg_ack. The port
accepts the next request only after it has seen cfg_req low for one cycle. An address that no
register uses reads 0 and ignores writes. While rst_cfg_n is asserted, and until two cfg_clk
edges after its release, cfg_ack stays low and no request is taken.

3. Registers
============

.. table:: Registers

   =======  ==========  ======  ===========  ===========================================================
   Address  Name        Access  Reset        Fields
   =======  ==========  ======  ===========  ===========================================================
   0x00     ID          RO      0x4C460001   block identifier and version
   0x04     CTRL        RW      0x00000006   [0] ENABLE, [1] BLEND_EN, [2] CORE_RUN
   0x08     FRAME_ROWS  RW      0x00000870   [11:2] rows per input frame / 4; [1:0] read 0
   0x0C     FB_BASE     RW      0x00000000   [31:13] base of buffer 0; [12:0] read 0
   0x10     FB_STRIDE   RW      0x00438000   [31:13] distance between buffers; [12:0] read 0
   0x14     STEER_Y     RW      0x00003040   [7:0] S0 and [15:8] S1 for luma
   0x18     STEER_C     RW      0x00002060   [7:0] S0 and [15:8] S1 for chroma
   0x1C     VBLANK      RW      0x00000016   [9:0] output blanking lines per field
   0x20     STATUS      RW1C    0x00000000   sticky [0] VIN_OVERFLOW, [1] FIELD_DROPPED, [2] AXI_ERROR,
                                             [3] OUT_UNDERRUN, [4] VIN_LOST, [5] COMMIT_IGNORED;
                                             live [8] COMMIT_PENDING, [9] CORE_RUNNING, [10] CONFIG_VALID
   0x24     COMMIT      WO      0x00000000   write [0] = 1 to load the configuration into the domains
   0x28     FIELD_COUNT RO      0x00000000   [15:0] fields completed, counted in the cfg domain
   =======  ==========  ======  ===========  ===========================================================

CTRL.ENABLE starts field production in the core. CTRL.BLEND_EN allows temporal blending.
CTRL.CORE_RUN opens the core root gate; it is not part of the configuration load and acts
directly (Specification, section 3.4). FRAME_ROWS is taken at COMMIT as max(4, min(value,
2160)). VBLANK is taken at COMMIT as max(1, value). Every other register except STATUS,
COMMIT and FIELD_COUNT reaches the domains only through COMMIT (Specification, section 11).

A write of 1 to a STATUS sticky bit clears it. Live bits ignore writes.
