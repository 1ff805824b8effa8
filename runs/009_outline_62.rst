=====================================================
Runs 13 to 18: the 62% outline, placement and overflow
=====================================================

These runs move the floorplan to the outline fixed at RTL freeze, 5000 x 2740.48 um, and
were judged at placement (slack with ideal clocks at the slow corner, ``make slack``) and at
global route. Runs 13 to 18 use the frozen RTL (synthesis of commit 3900111 with the lockup
hold change of commit 71db3f4), 8 or 6 threads, and stop after global route.

1. Placement at the new outline
===============================

Run 13 took the flow of run 10 unchanged to the taller outline. The worst path ran from field
control to the window feed:

::

   u_field_control.last_row_busy[1]/Q -> ... 38 gates ... -> u_window_feed.written_q[1]/D   -0.29 (VIOLATED)

Field control's flops lay at x 0.38 to 0.79 mm (10th to 90th percentile), next to the
configuration copies and the register port in the south-west corner, and the window feed's
at x 2.4 to 4.0 mm, above the row store. Field control connects to the configuration copies,
the write command FIFO and the field record synchronizer as well as to the feed, and nothing
ties it to the feed more strongly than to those. At 2680 um it happened to land nearer; the
2% taller outline changed the placer's start, not the design's needs, which is why the same
path reached -5.83 ns in run 6. Run 14 holds field control's flops in a region at the west end
of the upper row store memories, 400 um each side of their west edge, and leaves the feed
free. Field control then lies at x 2.16 to 2.35 mm and the configuration copy follows it to
x 1.7 to 2.0 mm.

Run 16 held the window feed in the same region as field control, at the channel mouth, to
keep the feed's 256-bit lane input from crossing the row store. The read bus from the east
memory column then failed again, as in run 7, and the lanes and the feed congested the
mouth. The region was not kept.

2. Global route overflow
========================

Runs 13 to 15 overflowed the global router's adjusted capacity almost only on Metal2
(vertical), in the 40 um gaps between the row store's memory columns and in the 10 um strip
between the east column and the die edge. The congestion report named the nets there: the
lanes' tensor and steering registers and the feed's lane input. The placer had put lane 1 in
the 0.48 mm band above the row store and the lanes' tensor logic in the row store channel,
whose half-density guide left room for it. Every net between the two crosses the memory
columns, where Metal1 to Metal4 are blocked and Metal5 runs the wrong way.

Run 15 widened the column gaps from 40 to 60 um, which is as wide as three columns allow in
the south-east quarter. Run 17 then held the row store channel to a quarter density during
global placement. The tensor logic left the channel, and the east strip and the second gap
cleared. What remained was Metal2 in the first gap and Metal3 in the field memories' channel
in the north-west quarter, which had no guide. Run 18 also held the band above the row store
east of the first gap to 35% density, to keep lane 1 west of it; it pushed lane logic into the
north-west channel and was not kept. A region adjustment of Metal2 in the gaps was tried on
run 15's clock tree database and cut the capacity there further, rather than giving back the
tracks that cells need elsewhere, so the router cannot be told that the gaps have no pins.

The flow keeps run 17's settings and adds the quarter density to the field memories'
channel (commit e849835).

.. table:: Runs 13 to 18

   ===  ================================================  ==============  ===================
   Run  Change                                            Setup (ns)      Overflow (tracks)
   ===  ================================================  ==============  ===================
   13   outline 5000 x 2740.48 um, flow of run 10         -0.291          533 on 445 edges
   14   field control region                              +0.815          546 on 307 edges
   15   column gaps 60 um                                 +0.887          425 on 327 edges,
                                                                          3 short of tracks
   16   feed and field control region at the mouth        -4.461          26,940
   17   row store channel at quarter density              -0.240          375 on 317 edges
   18   band above the row store at 35%                   +0.892          2,320
   ===  ================================================  ==============  ===================

Overflow is that of the first global route, before the repair steps reroute. Run 17's setup
miss is at three read registers of the east upper memory, from the memory's own read delay,
which the clock tree's early memory clock and repair recover; the runs before had the same
paths at +0.82 ns. The floorplan check gave 62.0% over the L in run 13 and 62.3% in run 15,
with the 60 um gaps, and each quarter's rows under 52%; it was not run on the others.

3. Supply drop at the notch
===========================

Sign-off run 11 gave 0.84 mV of drop on VDD and 5.31 mV on VSS. The router's grid analysis on
run 15's placement, with an activity of 0.1 on every input, put the worst VSS points on the
row under the notch edge (y 1368 um, x 4.2 to 4.9 mm, 57 mV in that estimate). That row's
top rail is a VSS rail 1.9 um under the notch, and the TopMetal1 straps end one spacing short
of the notch, so the grid left it without a single via stack east of the notch corner. The
rail was fed from x 2.5 mm alone. The row now stops at the notch like the rows above it
(commit eb388d3). The same analysis on run 16's placement then gave 19.6 mV on VSS at worst,
at the clock multiplexers by the clock pins, which drive the unbuilt clock nets in that
estimate, and no point on the notch row. The sign-off figures of the routed layout are in
the next record.
