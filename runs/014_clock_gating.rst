=====================================================================
Runs 35 to 37: clock gating, release 1.2
=====================================================================

Release 1.2 is a new full build of release 1.1's function that recovers power at the
workload by leaf clock gates, with spare cells for later metal fixes and release 1.1's
outline and pins. Run 35 is a trial layout of the RTL while the gates went in, judged by
the sign-off command's power check alone. Run 36 is the release build and its ``make
signoff``, and run 37 continuous integration on a clean clone.

1. Where the power went (release 1.1, run 33)
=============================================

scripts/power_breakdown.py reads a sign-off output folder (``make power-breakdown``). On
release 1.1's sign-off run 33 its 1,235,221 instances add up to report.json's 190.217 mW::

   group                    mW      %
   clock                39.120   20.6
   sequential          115.838   60.9
   combinational        18.290    9.6
   macro                16.970    8.9
   total               190.217  100.0

The tree builder's cells (clkbuf_*) with the clock muxes and the root gate give the clock
figure exactly. Flops take 61%, nearly all of it internal power at the clock pin: a FIFO
entry that seldom changes costs 3.3 uW at 108 MHz. The largest units were the lanes (22.3
and 22.1 mW), the row store (18.0, of which 13.4 is its six memories), the write data FIFO
(14.3), the temporal stage (11.3), the window feed (9.0) and the previous-field and output
data FIFOs (7.3 and 7.1).

``make load-counts`` binds counters into the RTL for simulation only and runs the
workload. A group loads in a cycle in which any of its flops changes. The table below gives
the share of the group's own clock cycles with a load in release 1.1's workload (51,357
core cycles, 8 field lines).

.. table:: Loads of register groups in the workload, release 1.1

   ==================================  ===========  ==================================  ==========
   Group                               Loads        Group                               Loads
   ==================================  ===========  ==================================  ==========
   Lane input window, pair holds       13.2-13.4%   Write data FIFO storage, one entry  0.15%
   Lane tensor, steering               25.4-26.4%   Previous-field, output FIFO entry   0.22, 0.14%
   Lane weights, normalize, filter     30.0%        Input FIFO storage, one entry       4.3%
   Window feed words, lane_in          11.6, 13.2%  Configuration copies                0.01%
   Temporal queue, match, blend        29.9-30.0%   Video input data_q                  94.6%
   Temporal shift, delay, stream       10.1-22.5%   Half-band filter                    38.7%
   Field writer                        24.9%        Row store memory address_q          37.6-41.4%
   ==================================  ===========  ==================================  ==========

The memories were already enabled only on an access. Per field line the row store pairs a
and b take 1,320 accesses each, pair c 960, the previous-field memories 720 each and the
output buffer memories 320 each, and A_MEN comes only from a registered request.

The workload runs FRAME_ROWS = 8 with 1,300 vin_clk cycles (2.36 rows) of vertical
blanking, so its field lines fill 45.5% of a frame and 29.4% of the whole run, start-up and
the output drain included; the window feed's line_active is high on 30.0% of the core
cycles. 2160p59.94 has 90 blank rows of 2,250 and fills 56.5% of a frame with field lines.
At the real format the lanes, window feed and temporal stage therefore load about 1.9 times
as often as in the workload, and a gate saves power only in its idle cycles: the saving
measured on the workload is larger than it would be at the real format.

2. Plan
=======

Specification section 2.1 gives the plan: one gate for each register group with a common
load condition, enabled from flops or a shallow decode of them, test enable on test_mode,
and the expected saving of each group (about 78 mW of flop power at the workload, before
the clock tree). The plan was committed before the RTL changed.

3. The RTL
==========

284 leaf gates went into rtl/, each through the clock_gate wrapper with test_mode as its
test enable. The table below lists them by unit. Kind (a) gates replace a hold: the enable is
true in every cycle in which release 1.1's register could change, synchronous clears
included. Kind (b) gates stop loads that nothing uses.

.. table:: Leaf clock gates of release 1.2

   ==============================  =====  ======  ===============================================  ====
   Unit                            Gates  Flops   Enable                                           Kind
   ==============================  =====  ======  ===============================================  ====
   FIFO storage, one per entry     148    9,356   write accepted and write pointer at the entry    a
   Lanes (34 each)                 68     9,724   the valid bit of each stage                      a, b
   Window feed                     14     2,200   pop, arriving words of each row, issue           a
   Temporal stage                  18     2,730   shift, queue push, match and blend valid bits    a
   Field writer                    4      169     word ready, burst and line loads                 a
   Memory wrappers (10)            20     1,356   request, and the cycle after a macro read        b
   Row store, previous field,      3      302     input FIFO read, accepted word, output read      a, b
   output fetch
   Configuration copies            6      208     load request and acknowledged load               a
   Half-band filter                3      455     input valid, complete, sum valid                 a
   ==============================  =====  ======  ===============================================  ====

Two findings shaped every gate. The locked bench runs the core with test_mode = 1 and
scan_en = 0 while a line is in progress, which opens every gate; the first window feed and
FIFO versions, which relied on the gate alone, lost words there (``registers`` failed on
frame 7), so every gated register keeps its load condition on D. And the read register of
a memory wrapper must load one edge after the macro read, not on the read's enable, which
took an extra flop (read_done) in each wrapper after the workload failed with 28 errors.

Release 1.1's worst setup path ran from u_window_feed.clamped through its select fan-out to
the word registers. The clamp register is now copied for each of the four rows
(row_clamped), each loaded as clamped is, and no flop of the window feed drives more than six
loads in the synthesized netlist. The path is gone from the worst paths of run 37.

``make equivalence-release`` proves release 1.2's RTL against release 1.1's unit by unit,
register by register with the gates read as enables. 14 units are proved and 9 are the same
text. output_fetch and prev_field_store differ only in registers listed in
tests/release_differences.txt (the memory wrappers' gated registers). steer_lane and
row_store differ in more points than the tool names (2,437 and 1,665 against 1,024), all
named ones listed, and window_feed ends without an answer because its clamp copies have no
partner. The kind (b) registers of those units rest on the bench: all twelve runs carry
pixels through the lanes and memories, reset_core resets with pixels in flight, and the lane
unit test adds random spacing and resets.

4. Runs
=======

Run 35 built the RTL while the gates went in (349 gates in that snapshot) and judged it with
the sign-off command's power check alone on the routed trial layout: 86.2 mW against 190.2 mW.
Its clock report found three dangling clock nets: behind the gates a memory's leaf buffer
had clocked the memory alone, and the clock tree hook that moves a late memory clock pin up
a level left it without a load. The hook now removes such a buffer.

Run 36 was the first release build (commit b95bafe after one rebuild). The first build of it
put the previous-field memories' moved clock pins on a trunk net behind a buf_4, with a slew
of 0.519 ns, so the hook now makes that trunk buffer sg13g2_buf_16 (0.164 ns afterwards). Its
``make signoff`` was stopped when continuous integration of the same code (commit 61f2896)
failed the mutant check: 24 of 30 caught, with no survivor tried for equivalence, because the
check's prover could not model the FIFO storage, an unpacked array that Yosys kept as a
memory written on 64 gated clocks ("write clock 1 is incompatible with other clocks"). The
storage became a packed array of the same flops, and the check then caught 90% and 95% of
the two draws. The same CI run found the unit proof of output_fetch without an answer
(129 s, "no relation between the registers was found", also with its reset named); it is
listed in signoff/pending.

Run 37 is the release: ``make final`` at commit f70867a and ``make signoff`` on commit
3b60217, whose commits in between change no flow input (``make final`` had nothing to do).
A first ``make signoff`` of the same layout was killed by the kernel for memory 19 minutes
in, with a continuous integration run and two layout checks beside it (a sign-off process
had reached 22 GB), and was started again alone. Run 38 is continuous integration on a
clean clone of commit 8883218, which runs the same layout.

5. Release 1.2 at the workload (run 37)
========================================

The sign-off of run 37 gives 86.0 mW at the workload against release 1.1's 190.2 mW, 55% less, under the 160 mW goal. The table below compares the power check's groups.

.. table:: Power at the workload by group (mW)

   ===============  ==========  ==========  ========
   Group            1.1         1.2         Change
   ===============  ==========  ==========  ========
   Clock                 39.12       14.52    -24.60
   Sequential           115.84       38.66    -77.17
   Combinational         18.29       16.28     -2.01
   Macros                16.97       16.56     -0.41
   Leakage                0.05        0.06     +0.00
   Total                190.22       86.03   -104.19
   ===============  ==========  ==========  ========

The units below took the most power in release 1.1. Flops keep their unit's name; the clock tree
is the tree builder's cells with the clock muxes and the root gate.

.. table:: Power at the workload by unit (mW)

   ==============================  ==========  ==========  ========
   Unit                            1.1         1.2         Change
   ==============================  ==========  ==========  ========
   clock tree                           39.10       13.90    -25.20
   g_lane[0]                            22.10        9.62    -12.48
   g_lane[1]                            22.34        9.36    -12.99
   logic and buffers (flat names)       18.38       16.73     -1.65
   u_row_store                          18.00       14.96     -3.05
   u_wdata_fifo                         14.26        0.80    -13.46
   u_temporal                           11.34        3.10     -8.24
   u_window_feed                         8.95        2.13     -6.83
   u_prev_fifo                           7.25        0.54     -6.72
   u_odata_fifo                          7.12        0.43     -6.69
   u_prev_store                          4.24        3.20     -1.04
   u_vin_capture                         3.46        2.61     -0.85
   u_output_fetch                        2.69        1.88     -0.81
   u_vin_fifo                            2.63        0.55     -2.08
   u_axi                                 2.44        2.43     -0.01
   u_field_control                       1.51        1.52     +0.00
   u_field_writer                        0.76        0.21     -0.55
   ==============================  ==========  ==========  ========

The table below compares the rest of the layout with release 1.1 (sign-off runs 33 and 37;
insertion and skew from the project's clock report at the slow corner, the largest over the
domain's flops).

.. table:: Release 1.1 and release 1.2

   ========================================  ===================  ===================
   Figure                                    Release 1.1          Release 1.2
   ========================================  ===================  ===================
   Synthesized cells                         178,543              178,514
   Standard-cell area (mm2)                  3.644                3.740
   Placed cells                              207,773              213,708
   Setup / hold, func slow (ns)              +0.640 / +0.185      +0.095 / +0.209
   Setup / hold, func typ (ns)               +2.965 / +0.137      +2.711 / +0.152
   Setup / hold, func fast (ns)              +3.505 / +0.056      +3.329 / +0.073
   Setup / hold, shift slow (ns)             +0.321 / +0.254      +0.070 / +0.282
   Setup / hold, shift typ (ns)              +3.829 / +0.178      +3.678 / +0.174
   Setup / hold, shift fast (ns)             +5.726 / +0.070      +5.641 / +0.073
   Core insertion, skew (ns)                 2.009, 0.217         3.123, 0.412
   vin, vout, mem, cfg insertion (ns)        1.547, 1.798,        1.741, 1.870,
                                             1.808, 2.394         2.027, 3.548
   Shift, all flops from cfg_clk (ns)        2.394, skew 0.457    3.548, skew 0.701
   IR drop VDD / VSS (%)                     0.083 / 0.111        0.064 / 0.054
   Wire length (m)                           13.78                13.91
   ========================================  ===================  ===================


Excerpt of the sign-off report of run 37::

   PASS  frozen       4 of 4 items passed, 602 s
   PASS  power        7 of 7 items passed, 1417 s
   PASS  mutants      2 of 2 items passed, 1778 s
   PASS  electrical   19 of 19 items passed, 2859 s
   PASS  slack        39 of 39 items passed, 2870 s
   PASS  drc          3 of 3 items passed, 5230 s
   PASS  ir           2 of 2 items passed, 5762 s
   PASS  routing      6 of 6 items passed, 6507 s
   figures: ... power_mw=86.029 period_ns=9.259 setup_slack_ns=0.070363 hold_slack_ns=0.07281
   SIGNOFF PASS ladyfish_dnc: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup-type slack is +0.070 ns, in shift at the slow corner between two lane stages (func slow: +0.095 ns, recovery from a core reset copy to a lane register behind a leaf gate; release 1.1: +0.321 and +0.640 ns), because the gated trees reach the lanes' registers later and less evenly, and the worst hold +0.073 ns at the fast corner (release 1.1: +0.056 ns).
On the flow's extraction the worst func setup path runs from a previous-field memory's
read data into its read register, which now sits behind a leaf gate, at +0.206 ns; the
clamp path of release 1.1 is no longer among the worst paths.

6. Project checks on the layout
===============================

``make signoff`` then ran the project's checks on run 37's layout. The scan shift passed
through all 16 chains of 1,848 to 1,849 flops (3,730 shift cycles, the spare flops
included); the reset check found no unknown control output and none of the 285 clock gate
enables unknown; the floorplan check passed on the placed DEF (62.6% over the L) and, for
the first time, on the final DEF (64.3%, no cell, pin, signal wire or supply shape in the
notch, chains traced through 3,140 buffers and delay cells). The clock report passed with
the insertion misses open: core_clk 3.123 ns, cfg_clk 3.548 ns and all flops in shift
3.548 ns, against release 1.1's 2.009, 2.394 and 2.394 ns. The gates add their own delay
and a subtree, the core tree went from 10 to 14 levels to 13 to 21, and the tree builder
balances the ungated flops and, through the test clock muxes, cfg_clk to the gated ones.
Skew (0.412 ns on core_clk), slew (0.173 ns) and the memory clock offsets stay within their
limits. Shortening the trees was not tried.

7. Not checked or left open
===========================

* Clock insertion of the gated trees and global route overflow (1,655 tracks against
  1,068) stay in signoff/pending.
* The unit proof of output_fetch against its RTL ends without an answer, and three units
  are not decided against release 1.1 (section 3).
* The gating was judged with the sign-off command's power check on a routed trial layout
  (run 35), not at placement with the flow's own power report.
* The power figure is the workload's; at 2160p59.94 the saving is smaller (section 1).
* The bench's runs take 54 to 64 s in Verilator against the 40 s that the sign-off command
  notes.
* The hand-off views of release 1.2 were not written; ``make signoff-1.1`` was not run
  again.
