=========================
Run 2: first placement
=========================

The first placement of the full design (RTL of commit 0ad6bb3, trial outline 5.0 x 2.68 mm)
missed core_clk by 2.95 ns and recovery by 1.13 ns. Hold at the memories' inputs was -0.65
ns, which the flow repairs after the clock tree.

::

   u_row_store.u_ram_c_lo.u_macro/A_WEN    7.50   10.45   -2.95 (VIOLATED)
   u_row_store.u_ram_c_hi.u_macro/A_WEN    7.15    9.69   -2.54 (VIOLATED)
   u_row_store.u_ram_a_hi.read_register[30]/D    8.54   10.34   -1.80 (VIOLATED)
   u_complete_to_core.u_event.u_sync.meta[1]/RESET_B    8.64    9.77   -1.13 (VIOLATED)

The worst path ran from the window feed through the row store's arbitration to A_WEN of a
memory 2 mm away, whose setup is up to 1 ns. The recovery path was one reset net of about
20,000 pins, built by repair as a chain of 60 buffers. The fix (run 3) registers every
memory input in the wrapper at the macro and gives each core unit its own copy of the reset
synchronizer's last stage.
