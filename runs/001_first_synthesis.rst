================================
Run 1: first synthesis and LANES
================================

The full RTL was synthesized at the slow corner with LANES = 2 and LANES = 1, first for
area alone and then with the functional SDC (commit 3015d5d). Buffers that mapping adds are
counted apart.

.. table:: Cell counts

   =====  ==================  ===============  ==============  ================
   LANES  Run                 Cells            Without buffers Cell area (mm2)
   =====  ==================  ===============  ==============  ================
   2      area only, 0ad6bb3  166,916          154,736         2.55
   1      area only, 0ad6bb3  123,128          113,048         1.95
   2      with SDC, 3015d5d   177,745          164,940         2.95
   1      with SDC, 3015d5d   131,596          121,069         2.28
   =====  ==================  ===============  ==============  ================

One lane is about 43,000 cells (the lane's own synthesis gave 42,765), against 32,000 in the
plan, and the rest of the design about 79,000. LANES = 1 is the nearer to the planned
105,000 instances. It is not taken: one lane makes a field line in 3,838 cycles, and both the
requirements (a field line takes 1,920 cycles) and the locked goal bench_field_line_cycles
<= 1,920 need two. LANES stays 2, and the count stands at 1.6 times the estimate, well
inside the locked ceiling of 210,000 cells.

The outline follows from the area. Placed with scan flops at W = 5.0 mm and H = 2.68 mm
the cells and memories fill 63.5% of the L's rows, so 62% needs H = 2.75 mm (bounding box
13.75 mm2). Runs 6 and 7 placed that outline and failed timing (see their records), so the
trial outline stays at 5.0 x 2.68 mm. The south-east quarter is 2.5 x 1.34 mm, above the
2.45 x 0.98 mm that the row store needs.
