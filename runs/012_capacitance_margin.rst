==================================================================
Runs 24 to 26: capacitance margin in the routed repair, sign-off
==================================================================

Run 22 failed sign-off on capacitance alone (runs/011_closure_signoff.rst). Run 24 was one
more attempt at the global route overflow, judged at global route and dropped; run 25 is
the flow with the capacitance fix; run 26 is ``make signoff`` on a clean clone.

1. Capacitance at sign-off (run 22): diagnosis
==============================================

Sign-off found two pins over the 300 fF limit of their cells at the slow corner, in both
modes: rebuffer55692/X (sg13g2_dlygate4sd2_1) at 315.4 fF and rebuffer55724/X
(sg13g2_dlygate4sd3_1) at 309 fF. Sign-off times the slow corner with max RC, which for
this kit is the flow's own extraction rules times about 1.12. On the flow's SPEF of the
same layout (run 23, identical to run 21) the two loads are 282.0 and 275.6 fF; a script
that reads every driver's load from that SPEF and its limit from the Liberty found
exactly these two over 1/1.12 of their limit and none over the limit, so the two views
agree and the miss is the margin alone.

The routed repair (tools/eco.tcl) did not keep a margin for two reasons, both seen in its
logs of run 23:

* It mends limits only where they are broken. Given ``-design_args {-cap_margin 15}`` on
  the run 23 database, it reported "pins at or over limits 0" and did nothing, since no
  pin was over the limit itself.
* Without that, every round already counted 600 broken limits: the memories' read data
  pins, whose Liberty states 64 fF as "6.4e-14" in a file whose unit is 1 pF. A round that
  mends real limits then shows no gain in limits, and in run 23 the three func slow rounds
  were undone for a loss of hold slack (0.183 to 0.163 ns) with limits at 600 throughout.

2. Fix
======

* scripts/memory_liberty.py writes a run-time copy of the memory's Liberty into the build
  folder with the A_DOUT limit as 0.064 pF, and fails unless the kit file holds exactly one
  such limit on A_DOUT in a pF file (``make memory-liberty-fails`` shows it refusing
  tests/cases/memory_liberty_wrong_bus.lib). Only the routed repair reads the copy; sign-off
  keeps the kit's file and its macro pin entry.
* tools/eco.tcl gives every standard cell output pin its Liberty limit less 15% as its own
  limit (ECO_CAP_MARGIN in tools/tools.mk), so that the repair starts on pins within 15% of
  their limit. 15% covers sign-off's factor of 1.12 and the extraction's stated error for
  nets that it prices quickly.

On the run 23 database, one func slow session found 8 pins over the reduced limits and
mended them in one kept round (9 buffers, 9 resized cells): setup +0.867 ns unchanged, hold
+0.163 to +0.183 ns.

3. Run 24: the row store's write side at the channel mouth (global route)
=========================================================================

The first global route of runs 21 and 23 overflows most in the column gap between the row
store's b and c memories (x 4,145 to 4,205 um, 507 of 815 tracks in a session that repeats
the flow's global route on run 23's tree) and along the east memory's edge (235): the nets
there are the row store's write register (hold_data, 120 bits, each bit to three memories)
and read registers. All 120 write register flops and the input FIFO that loads them
(1,170 cells) were placed in the band above the east column (x 4,250 to 5,000 um), so the
write bus came down to the channel through that gap and past the east memory.

Run 24 put the FIFO and the write register (2,136 cells) in a region at the channel's west
mouth (from 300 um west to 100 um east of the west memories, 150 um below to 360 um above
the lower row's top edge), so that the bus would enter the channel along it. It ran at
commit ebbbf71 with this addition to flow/place.tcl in a working copy, which was not
committed, from placement to global route on run 23's floorplan::

   set region [odb::dbRegion_create $block row_store_write_region]
   odb::dbBox_create $region [expr {$mouth_x - 300 * $dbu}] [expr {$mouth_y - 150 * $dbu}] \
     [expr {$mouth_x + 100 * $dbu}] [expr {$mouth_y + 360 * $dbu}]
   set group [odb::dbGroup_create $region row_store_write_group]
   # members: u_vin_fifo.* and u_row_store.hold_data*; mouth_x, mouth_y: the
   # west edge and top edge of the lower west memory Global
placement then moved most of the design: the first global route gave 70,654 tracks of
overflow before its extra passes and ended at 8,777 tracks on 2,597 gcell edges (5,541
after repair), with the worst areas in the field block's column gap (4,912 tracks near
x 1,000 to 1,250 um, y 1,750 to 2,250 um) and still 3,342 in the row store's gaps. The
region was dropped; the layout stays that of run 21.

Lowering the global router's Metal2 adjustment was measured on run 23's tree and not
taken: at 0.50 in place of 0.65 the first route overflowed by 84 tracks in place of 815,
but the router's tightest area rose from 96% to 105% of what detailed routing can fill, so
the demand is moved onto tracks that the pin access needs, not removed.

4. Run 25: flow with the capacitance margin
===========================================

Commit 035c5eb, flow from the floorplan in a copy of run 23's synthesis (synthesis hash
unchanged), 8 threads: 4 min 34 s from floorplan to GDS. The stages before the repair gave
the same layout as run 21 (same slack, same global route: 1,068 tracks first pass, 1,000
after repair). The repair found 8 pins over the reduced limits in func slow and kept its
round; the other three sessions found none.

.. table:: Run 25 against run 21

   ==============================================  ===================  ===================
   Figure                                          Run 21               Run 25
   ==============================================  ===================  ===================
   Largest load over limit, flow SPEF, slow        0.940 (282.0 fF)     0.833 (250.0 fF)
   Pins over 1/1.12 of their limit                 2                    0
   Routed slack func slow, setup / hold (ns)       +0.867 / +0.183      +0.867 / +0.183
   Routed slack func fast                          +3.450 / +0.072      +3.450 / +0.073
   Routed slack shift slow                         +0.582 / +0.256      +0.582 / +0.256
   Routed slack shift fast                         +5.706 / +0.102      +5.706 / +0.102
   Router DRC, unrouted nets                       0, 0                 0, 0
   Clock insertion / skew, core (ns)               2.009 / 0.217        2.009 / 0.217
   ==============================================  ===================  ===================

The clock report, the floorplan check and the router's DRC check passed on run 25.
