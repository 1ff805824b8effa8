=================================
Run 4: registers onto memory pins
=================================

After global placement, flow/macro_registers.tcl removes the buffers between a memory pin
and its register (965 of them) and moves every flop that has a net of its own to a memory
signal pin onto that pin (1,354 flops); detailed placement then legalizes them. Placed
timing met every clock (commit 79414a2, outline 5.0 x 2.68 mm).

.. table:: Worst setup slack per clock after placement

   ============  ==========  ===============================================
   Clock         Slack (ns)  Endpoint
   ============  ==========  ===============================================
   core_clk      +0.22       u_row_store.u_ram_b_lo.read_register[31]/D
   mem_clk       +2.39       u_axi.axi_arvalid/D
   vin_clk       +4.12       a scan lockup latch
   vout_clk      +3.95       a scan lockup latch
   cfg_clk       +14.71      a scan lockup latch
   recovery      +1.19       g_lane[1] tensor sum registers
   ============  ==========  ===============================================

TNS is 0. Hold is -0.72 ns at the memories' A_DIN pins (up to 1.05 ns of hold at the slow
corner), with ideal clocks and before any hold repair, and stays listed in signoff/pending
until the clock tree is built.
