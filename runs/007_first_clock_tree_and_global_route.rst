==============================================
Run 8: first clock trees and global route trial
==============================================

The placed design of run 4 was taken through the flow's stock clock tree and global route
steps, to see what the next stages face. The project's own clock scripts were not used yet,
and nothing of this run is in continuous integration.

.. table:: Clock trees of the stock step

   ========  =======  ===================  ==========  =================
   Clock     Sinks    Insertion (ns)       Skew (ns)   Limits (ns)
   ========  =======  ===================  ==========  =================
   core_clk  21,543   1.55 to 2.58         1.03        3.0, skew 0.6
   vin_clk   1,649    1.34 to 1.38         0.04        2.7, skew 0.6
   vout_clk  888      1.17 to 2.06         0.89        2.7, skew 0.6
   mem_clk   5,093    1.66 to 1.69         0.04        2.7, skew 0.6
   cfg_clk   343      0.03 to 2.50         2.48        2.7, skew 0.6
   ========  =======  ===================  ==========  =================

The core tree missed its skew by 0.43 ns with a 560 ps slew at some registers, and the cfg
and vout trees reached part of their sinks straight from the root, so those need the
project's trunks and the test clock muxes' placement of the plan.

Global routing failed with congestion:

::

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
                      up to 352% near (4852.8, 849.6) um
   [INFO GRT-9038] Overflow: 64581 tracks on 31433 gcell edges
   [WARNING GRT-1285] 2420 nets must cross the edge of the area from (3384.0, 878.4)
                      to (5000.0, 2680.0) um ... Macros there: u_row_store.u_ram_b_hi,
                      u_row_store.u_ram_c_hi

The worst place is the east end of the band above the row store's upper memories, under the
notch, where the east column's nets have no way out but west along the band and the channel.
The fix belongs to the first routed run: the row store's memory block, the band under the
notch and the channel's exits must be laid out for the 2,118 memory pins and the 240-bit bus,
with global-route layer adjustments and a lower density in the band.
