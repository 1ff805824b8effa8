==========================================
Runs 6 and 7: the outline for 62 percent
==========================================

Run 6 raised H from 2.68 to 2.75 mm for 62% over the L, with the flow of run 4 otherwise
unchanged. The placer then put the window feed in the band above the row store (x 3.3 mm)
and field control in the far west (x 0.7 mm), and the row-and-word comparison between the
row store and the feed crossed 2.8 mm of unbuffered wire:

::

   u_row_store.word[2]/Q -> ... 13 gates ... -> u_window_feed.written_q[0]/D   -5.83 (VIOLATED)

Run 7 held the row store's control, the window feed, field control and the input FIFO in an
inclusive region at the east side of the south-west quarter (x 1.8 to 2.55 mm). The feed
then sat at x 2.0 mm, but the 240-bit read bus from the east memory column (x 4.2 mm) to
the feed failed instead, and recovery into the row store's read registers as well:

::

   ... -> u_window_feed.next_word[62]/D                                   -3.32 (VIOLATED)
   u_row_store.u_ram_c_lo.read_q/RESET_B                                  -0.26 (VIOLATED)

.. table:: Before and after

   ===  =============================  ===============  ==============
   Run  Outline and guide              core_clk (ns)    recovery (ns)
   ===  =============================  ===============  ==============
   4    5.0 x 2.68 mm, none            +0.22            +1.19
   6    5.0 x 2.75 mm, none            -5.83            +0.98
   7    5.0 x 2.75 mm, feed region     -3.32            -0.26
   ===  =============================  ===============  ==============

The read bus needs a register stage at the channel mouth before the feed can sit west of the
row store at any outline, which is an RTL change for the timing loop at RTL freeze. Until
then the trial outline stays at 5.0 x 2.68 mm (63.5%) and the region was not kept.
