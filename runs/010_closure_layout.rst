=================================================
Runs 19 to 21: the closure layout at the 62% outline
=================================================

These runs build the block to GDS at the fixed outline with the RTL after review of the first
full pass (the output side's start after a vout reset, the clock-stop assertions), at 8
threads. Each took 14 to 16 minutes from synthesis to GDS. Figures are from the project's
checks on the routed, extracted layout (``make route-slack``, ``clock-report-final``,
``check-route`` and ``check-floorplan``).

1. Run 19
=========

Run 19 (flow of commit cde7dfd) routed clean, with routed slack positive in both modes, and
its first global route overflowed by 180 tracks on 131 gcell edges, the lowest of all runs.
Its clock check failed on core_clk:

::

   FAIL clock_insertion_core_clk 2.632 ns, limit 2.6
   FAIL clock_skew_core_clk 0.704 ns, limit 0.6

The latest sinks were window feed registers above the west upper memory, fed by a leaf
buffer at (3146, 922) um whose driver the tree builder had placed in the row store channel at
(3134, 533) um. The wire between them runs round the memory through the first column gap,
and the leaf net alone took 0.48 ns. The tree builder sees the memory only as a place where
cells cannot go, not as a wall for wires.

Run 19's layout also kept 18 antenna violations on port nets (west video input and AXI read
data): the port nets had been fixed to keep their buffers through repair, and a fixed net
takes no diode. Commit 8fbf6f4 fixes the port buffer instances instead.

2. Run 20
=========

Run 20 kept a column gap at the east core edge as well, taking the row store 43 um into the
south-west quarter. Its first global route overflowed by 395 tracks on 346 gcell edges, with
the hot spots moved to the north-west quarter and the channel mouth. It was not kept and
went no further than global route.

3. Run 21
=========

Run 21 is the flow of commit 8fbf6f4 and the layout of the closure sign-off.

.. table:: Run 21 routed layout

   ========================================  =============================================
   Figure                                    Value
   ========================================  =============================================
   Outline                                   5000 x 2740.48 um, bounding box 13.702 mm2
   Utilization over the L                    62.4%; quarters' rows 36 to 54%
   Global route, first pass                  1,068 tracks over the adjusted capacity
   Global route, after repair                697 gcell edges over by 1,000 tracks, all with
                                             free tracks
   Antenna                                   185 diodes and 560 jumpers at global route, 17
                                             diodes at detailed route, 0 violations
   Detailed route                            0 violations, 0 unrouted nets
   ========================================  =============================================

.. table:: Run 21 routed slack (ns)

   =====  ======  =======  ======
   Mode   Corner  Setup    Hold
   =====  ======  =======  ======
   func   slow    +0.867   +0.183
   func   fast    +3.450   +0.072
   shift  slow    +0.582   +0.256
   shift  fast    +5.706   +0.102
   =====  ======  =======  ======

.. table:: Run 21 clock trees, slow corner (ns)

   ========  ======  =========  =====  ==================================
   Clock     Sinks   Insertion  Skew   Memory clock pins vs. registers
   ========  ======  =========  =====  ==================================
   core_clk  21,544  2.009      0.217  0.146 to 0.200 early
   vin_clk   1,649   1.547      0.124  --
   vout_clk  891     1.798      0.069  0.199 to 0.200 early
   mem_clk   5,093   1.808      0.163  --
   cfg_clk   339     2.394      0.093  --
   shift     29,516  2.394      0.457  all flops on cfg_clk
   ========  ======  =========  =====  ==================================

Insertion is the latest sink at the midpoint of early and late arrival, and fanout is 8 on
every tree.

Run 21's core tree met its limits where run 19's did not, from the same placement and
settings up to the port buffer change. The change moved repair's choices, and with them the
tree builder's clusters: the cause found in run 19, a leaf net routed round a memory, is not
removed by any setting, and a later run can meet it again.

Its global route overflowed five times as much as run 19's, again Metal2 in the second column
gap and the east edge strip (514 and 282 tracks in 250 um bins) and the first gap (191). The
lanes still take the band between the row store and the notch, and every net between them
and the feed or the tensor logic in the channel crosses the memory columns. Runs 15, 17 and
20 (wider gaps, sparser channels, an east gap) and runs 16 and 18 (the feed at the mouth,
the band held sparse) each tried a different cause, and none brought the overflow to zero;
between runs of one setting it varies from 180 to 1,068 tracks. Detailed routing is clean in
every routed run, and no gcell edge in run 21 is short of real tracks. The miss stays in
signoff/pending as grt_overflow. Closing it needs the lanes held out of that band, which the
quarters' row budget (65%) does not allow at this outline, or a register stage at the
channel's east end so that the feed can sit at the mouth.
