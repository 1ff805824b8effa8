==========================================
Run 3: memory input registers, reset copies
==========================================

Every SRAM input now comes straight from a flop in sram_1024x64, read data arrives three
cycles after the request, the row store works out its write target when it takes a word,
the AXI W channel gained a two-entry stage, the FIFO read mux a one-hot select and the
core reset one synchronizer copy per unit. Without timing-driven placement the window feed
and one lane were placed above the row store and stretched around the notch corner
(core_clk -4.20 ns); with it the worst core path was -0.66 ns, all from memory outputs to
read registers placed away from their pins.

::

   u_row_store.u_ram_a_lo.u_macro/A_DOUT[37]   7.81
   rebuffer27949/X (sg13g2_buf_1)              1.00    8.81
   u_row_store.u_ram_a_lo.read_register[37]/D          9.02   -0.66 (VIOLATED)

The register sat 580 um above its pin, behind a buffer that timing-driven placement had
put on the net.

.. table:: Before and after

   ==========  ============  ============
   Clock       Run 2 (ns)    Run 3 (ns)
   ==========  ============  ============
   core_clk    -2.95         -0.66
   mem_clk     +0.90         +2.40
   recovery    -1.13         +1.19
   ==========  ============  ============
