==========================================================
Runs 47 to 85: release 1.3, a clock structure of its own
==========================================================

Release 1.2 met the sign-off command but missed the specification's clock insertion
limits in its own clock report: the core tree reached its latest flop at 3.123 ns (limit
3.0 ns, 2.6 ns held for shift), cfg_clk at 3.548 ns and every flop in shift at 3.548 ns
against 2.7 ns, with a spread of 0.701 ns in shift. The stock tree builder hung a subtree of
up to 1.28 ns behind each of the 284 leaf gates and padded the rest of every domain to
it. Release 1.3 is a new layout of release 1.2's RTL with a clock structure that the flow
builds itself (specification, section 2.2). rtl/ and tb/ are release 1.2's.

1. Plan and review
==================

The structure was written into the specification before the runs and reviewed by one
reviewer with no part in it, who showed five faults (design review, section 4). Two were
in the plan's text and budget (the place of the upper nodes, the root gate's load and the
budget's rows), one in the memory pins' window, one in the copies' power and one in the test
of the gate enables, which release 1.3 leaves open.

2. Trials at the tree stage
===========================

Each trial took release 1.2's placement through the tree stage and a global route, and
was read with the project's clock report on the placement's estimate (tree stage) and on
the global route's (``LAYOUT_ESTIMATE=global_routing``), at the slow corner. The table
below gives the latest core flop in func and the latest flop and the spread over all flops
in shift; the global route's overflow is its first pass.

.. table:: Trials at the tree stage (ns, slow corner)

   ===  ==============================================  =========  ===========  ============  ========
   Run  Structure                                       core,      all, shift,  all, shift,   Overflow
                                                        placement  placement    global route  (tracks)
   ===  ==============================================  =========  ===========  ============  ========
   47   Own trunk to taps, tree builder below the       3.946      4.022 /      --            --
        taps and the 284 gates                                     2.941
   48   Gates copied to eight flops, builder below      5.909      5.985 /      4.632 /       1,902
        the taps only                                              3.701        3.621
   49   Own levels, nodes at their loads' centre,       3.305      3.351 /      3.337 /       1,477
        delay-cell chains                                          0.705        0.700
   50   Nodes at the point nearest the root, four       2.789      2.835 /      3.010 /       2,174
        loads above the first level                                0.602        0.803
   51   Copies of four flops (8,908 gates)              --         aim 2.816    --            --
   52   First level within 200 um on buf_16, copies     2.641      2.693 /      2.856 /       1,907
        within 80 um, memory pins both ways                        0.495        0.664
   53   Repeaters every 350 um                          2.931      2.985 /      3.258 /       2,118
                                                                   0.418        0.726
   54   Chains of sg13g2_buf_2 for delay cells          2.602      2.660 /      2.872 /       1,845
                                                                   0.441        0.655
   55   A second balancing on a global route            2.861      2.915 /      2.939 /       1,862
                                                                   0.546        0.552
   57   Copies within 150 um (4,366 gates)              2.655      2.708 /      2.743 /       1,989
                                                                   0.455        0.526
   58   As 54, no layer range for clock nets            2.599      2.656 /      3.035 /       1,319
                                                                   0.446        0.842
   59   As 54, layer range on the long nets only        2.599      2.656 /      2.877 /       1,797
                                                                   0.446        0.671
   60   As 54, no wide rule                             2.605      2.660 /      2.732 /       356
                                                                   0.345        0.480
   67   As 60, copies of six flops within 60 um         2.595      2.649 /      2.688 /       1,061
        (8,488 gates)                                              0.294        0.392
   ===  ==============================================  =========  ===========  ============  ========

Runs 47 and 48 left the levels to the tree builder. Given a trunk's tap nets and the gates'
outputs, it detoured in front of the gates (0.8 ns from a tap to its gate) and built up to
six levels behind them, and given the tap nets alone it left taps of up to 43 sinks without
a tree, since their slew met its aim. From run 49 the flow builds every level itself and the
tree builder keeps the structure (``-keep_tree``, tools/tools.mk).

Run 49 balanced every tree into one window, but at 3.077 ns, because each node stood at
the centre of its loads and the paths from the root went out and came back. Run 50 puts each
upper node at the point of its loads' box nearest the root, which took 0.3 ns off. Run 52
drove the first level with sg13g2_buf_16 within 200 um, kept gate copies within 80 um and
dropped the head buffer where the top node stands at the root. Delay cells behind long nets
took 0.54 ns for a nominal 0.30 (run 52's walk), so run 54 pads with buffers. Runs 51 and 53
made more levels or more stages and came later, and run 55 balanced again on a global
route, whose estimate reads the trees 0.2 ns later than the routed layout, and made
everything later.

Runs 57 to 60 looked for the overflow of the first routed build (run 56, 2,245 tracks
against release 1.2's 1,655). Fewer copies (run 57) did not lower it. Without a layer range
(run 58) the overflow fell to 1,319 tracks but the trees spread by 0.84 ns. The cause was
the non-default rule of twice the width and spacing on the 400 nets over 300 um: without it
(run 60) the overflow fell to 356 tracks and the spread to 0.48 ns.

3. Routed layouts
=================

Runs 56 and 61 are ``make final`` on the working copy at commits a0345de (with the wide
rule) and 6417a5f (without it). Run 61 is the layout of release 1.3. Its clock report
(``make clock-report-final``, flow extraction, midway between early and late arrival)
gives::

   mode func
   domain core_clk core_clk  21628  12  8  0  2.148  2.378  2.558  0.410  -0.159  -0.024  8  0.279
   domain vin_clk  vin_clk    1647   2  0  0  2.236  2.395  2.533  0.297      -       -  8  0.236
   domain vout_clk vout_clk    890   1  2  0  2.145  2.339  2.490  0.345  -0.084  -0.063  8  0.240
   domain mem_clk  mem_clk    5089   4  0  0  2.152  2.336  2.518  0.362      -       -  8  0.250
   domain cfg_clk  cfg_clk     322  17  0  0  2.331  2.431  2.543  0.153      -       -  8  0.082
   mode shift
   domain all      cfg_clk   29576  36 10  0  2.199  2.425  2.613  0.414      -       -  8  0.279

The walk of the latest core flop (``scripts/clock_walk.tcl``, late arrival) shows where the
time goes. The flop is near the root, and the chains that pad it to the aim overshot by
about 0.1 ns::

   0.187  sg13g2_slgcp_1   2245,9     u_clock_control.u_core_root_gate.u_gate/CLK
   0.407  sg13g2_buf_16    2246,13    clock_node_core_gated_l5_1/A
   0.621  sg13g2_buf_16    1883,13    clock_node_core_gated_l5_1_r139/A
   0.769  sg13g2_buf_2     1528,25    clock_pad_clock_node_core_gated_l4_1_1/A   (4 cells)
   1.214  sg13g2_buf_16    1542,25    clock_node_core_gated_l4_1/A
   1.368  sg13g2_buf_2     1538,36    clock_pad_clock_node_core_gated_l3_10_1/A  (3 cells)
   1.736  sg13g2_buf_16    1550,36    clock_node_core_gated_l3_10/A
   2.025  sg13g2_buf_16    1468,36    clock_node_core_gated_l2_39/A
   2.329  sg13g2_buf_16    1378,146   clock_node_core_gated_l1_150/A
   2.459  sg13g2_slgcp_1   1388,146   g_lane[1].u_lane.u_normalize.u_gate_result.u_gate_clone49/CLK
   2.686  sg13g2_sdfrbp_1  1368,161   g_lane[1].u_lane.u_normalize.g_tap[0].u_scale.result[26]$_DFF_PP0_/CLK

By segment, the latest core flop takes 0.19 ns at the pin and mux, 0.22 ns in the root
gate, 0.81 ns in the trunk and upper levels, 1.12 ns in balancing chains, 0.13 ns at the
first level and 0.23 ns in the gate copy and its net. The latest mem_clk flop, 4.9 mm from
its pin, takes 1.04 ns in the trunk and levels and 1.14 ns in chains. The earliest core
flop lies at 2.256 ns with 15 cells on its path, the latest at 2.686 ns with 19.

The structure of run 61 has 6,479 leaf gates (284 of the RTL and 6,195 copies), 1,841
sg13g2_buf_16 nodes and repeaters, 821 sg13g2_buf_4 leaf buffers and 916 sg13g2_buf_2 cells
in 722 balancing chains, and 8 memory clock pins moved up one level. Its global route ends
356 tracks over the adjusted capacity on 253 edges, 4 of them with more wires than free
tracks, 320 of them along the row store's channel. Detailed routing is clean (0 violations,
0 unrouted nets).

4. Equivalence with gate copies
===============================

The proof of the routed netlist against the synthesized one pairs one clock gate with each
enable, and with the copies it found 6,323 registers without a partner and gave no answer
(exit 2, 757 s), also with the copies declared (``cloned_gates: allow``) and with the
registers paired one to one. ``make equivalence`` therefore folds each copy back into the
gate of the RTL before the proof, once the copy is shown to reach the same drivers as its
gate on its clock, enable and test enable through buffers and inverter pairs alone
(scripts/write_netlist.tcl). All 6,195 copies folded and the proof passed on run 56's layout
and in run 66. ``make equivalence-fold-fails`` moves one copy's enable onto its test enable
net (tests/cases/gate_copy_rewired.tcl) and sees the fold refuse it. The sign-off command's
own equivalence and rtl checks passed on run 56's layout with the copies in place (run 62,
a partial sign-off run).

5. Release 1.3 against release 1.2
==================================

The table below compares release 1.3 (runs 76 and 81, section 7) with release 1.2 (run 37)
at the slow corner unless named, with the first layout of the structure (runs 61 and 63,
gate copies of eight flops within 80 um) in the middle column.

.. table:: Release 1.3 against release 1.2

   =======================================  ============================  ============================  ============================
   Figure                                   Release 1.2 (37)              Eight flops (61, 63)          Release 1.3 (76, 81)
   =======================================  ============================  ============================  ============================
   core_clk insertion min / mean / max      2.688 / 2.854 / 3.123         2.148 / 2.378 / 2.558         2.144 / 2.391 / 2.586
   vin_clk                                  1.667 / 1.711 / 1.741         2.236 / 2.395 / 2.533         2.202 / 2.379 / 2.541
   vout_clk                                 1.631 / 1.794 / 1.870         2.145 / 2.339 / 2.490         2.134 / 2.357 / 2.487
   mem_clk                                  1.880 / 1.969 / 2.027         2.152 / 2.336 / 2.518         2.135 / 2.332 / 2.514
   cfg_clk                                  3.216 / 3.248 / 3.548         2.331 / 2.431 / 2.543         2.318 / 2.406 / 2.518
   All flops in shift                       2.556 / 2.855 / 3.548         2.199 / 2.425 / 2.613         2.184 / 2.430 / 2.636
   Skew core / vin / vout / mem / cfg       0.412 / 0.074 / 0.147 /       0.410 / 0.297 / 0.345 /       0.442 / 0.339 / 0.353 /
                                            0.138 / 0.051                 0.362 / 0.153                 0.380 / 0.152
   Spread over all flops in shift           0.701                         0.414                         0.452
   Levels by root (cfg, core, gated core,   tree builder                  4, 2, 5, 4, 4, 5              4, 2, 5, 4, 4, 5
   vin, vout, mem)
   Cells from pin to core flops             13 to 21 (tree builder)       15 and 19 (earliest, latest)  15 and 19 (earliest, latest)
   Leaf gates                               284                           6,479                         8,488
   Memory pins ahead of registers           0.088 to 0.220                0.024 to 0.159                0.045 to 0.201
   Largest slew at a sink                   0.173                         0.279                         0.211
   Clock slew, typical corner (ps)          --                            179.86 (fails 150)            136.49
   Clock power / total power (mW)           14.52 / 86.0                  66.04 / 137.8                 79.68 / 151.6
   Routed slack func slow (setup / hold)    +0.206 / +0.234               +0.218 / +0.232               +0.261 / +0.194
   Routed slack func fast                   +3.266 / +0.100               +3.247 / +0.096               +3.118 / +0.089
   Routed slack shift slow                  +0.292 / +0.253               +1.399 / +0.303               +2.093 / +0.278
   Routed slack shift fast                  +5.576 / +0.100               +6.001 / +0.096               +6.317 / +0.092
   Sign-off setup / hold                    +0.070 / +0.073               +0.107 / +0.088               +0.137 / +0.085
   Global route overflow (tracks)           1,655                         356                           1,061
   =======================================  ============================  ============================  ============================

The trees of vin_clk, vout_clk and mem_clk are later than in release 1.2 because every tree
is padded to one window, which shift needs, and their skew is larger for the same reason.
The largest slew at a sink is that of a gate copy (sg13g2_slgcp_1, the only latch gate
with a test enable in the kit) driving its flops. The project's clock report judges no
slew limit, and the sign-off command's limit of 150 ps at the typical corner, which release
1.2's comments in flow/config.mk had named, was missed with eight flops a copy (section 6)
and met with six (section 7).

In release 1.3, routed hold at the fast corner is 11 and 8 ps under release 1.2's in func
and shift (+0.089 and +0.092 against +0.100 ns), hold in func at the slow corner 40 ps
under, and func setup at the fast corner 148 ps under; at sign-off, hold over all modes
and corners is +0.085 ns against +0.073 ns. The remaining figures are as good or better,
except power (section 7) and the overflow, which is better than release 1.2's but worse
than that of the first layout.

6. Sign-off, views, earlier release and CI
==========================================

Run 63 is ``make signoff`` on a clean clone of commit 73d4aba beside the locked limits. Its
final DEF is run 61's byte for byte. The sign-off command took 148 min with five checks at
a time (run 66 ran beside it for 22 minutes) and failed two of its checks::

   PASS  lock  design  size  bench  structure  equiv  coverage  frozen  crossings  lvs
   PASS  antenna  drc  grid  placement  electrical  parasitics  slack  corners  macros
   PASS  power  exceptions  constrained  sdc  gatesim  mutants  ir  routing  goals
   FAIL  clocks       17 of 19 items passed, 7752 s
         fail slew/func/typ_1p20V_25C: 179.86 ps (at most 150),
              u_wdata_fifo.storage[1383]$_DFFE_PP_/CLK; 3365 of 29612 pins over
   FAIL  rtl          5 of 6 items passed, 7869 s
         fail registers: 175 of 29384 registers' next states differ from the RTL:
              u_output_fetch.present_1, u_output_fetch.store_address[6] ... and 170 more
         note: 101 registers of the RTL have no partner: record_vout[12] ... and 96 more
   figures: ... power_mw=137.78 ... setup_slack_ns=0.10661 hold_slack_ns=0.088153 ...
   SIGNOFF FAIL ladyfish_dnc (not signed off): 28 passed; failed: rtl, clocks

The clock slew is a fault of the structure: a gate copy (sg13g2_slgcp_1) drives up to eight
flops within 80 um, which the sign-off command's 150 ps at the typical corner does not
allow, and the project's clock report has no slew limit. Run 67, at the tree stage, limited
the copies to six flops within 60 um (8,488 gates) and read 0.216 ns at the slow corner
against 0.308 ns, with the latest flop in shift at 2.688 ns and a spread of 0.392 ns on the
global route's estimate and 1,061 tracks of overflow. Run 68 routed it: ``make final``
on a clean clone of commit f1b8b57 with ``leaf_fanout`` 6 and ``leaf_span`` 60 in
flow/clock_trunk.tcl (not committed), 8,488 gates and 1,042 buffers in 818 chains. Its clock
report gives::

   mode func
   domain core_clk  2.144  2.391  2.586  0.442  sram -0.045  slew 0.211
   domain vin_clk   2.202  2.379  2.541  0.339               slew 0.184
   domain vout_clk  2.134  2.357  2.487  0.353  sram -0.077  slew 0.193
   domain mem_clk   2.135  2.332  2.514  0.380               slew 0.197
   domain cfg_clk   2.318  2.406  2.518  0.152               slew 0.069
   mode shift
   domain all       2.184  2.430  2.636  0.452               slew 0.211

with routed slack (setup, hold) of +0.261/+0.194 ns in func slow, +3.118/+0.089 in func
fast, +2.093/+0.278 in shift slow and +6.317/+0.092 in shift fast, 1,061 tracks of global
route overflow and a clean detailed route. Section 7 gives the sign-off command's verdict
on it (runs 70, 71 and 81).

Power at the workload is 137.8 mW against release 1.2's 86.0 mW, within the goal of 160 mW.
The clock group rose from 14.52 to 66.04 mW: the 6,480 gates take 15.37 mW, and the
structure above them, whose 1,841 sg13g2_buf_16 cells and chains run on every cycle where
release 1.2's subtrees stopped with their gates, takes most of the rest. The sequential
group is 38.42 mW (38.66), combinational 16.76 mW (16.28) and the memories 16.57 mW (16.56).
Static drop is 0.101% on VDD and 0.112% on VSS (0.064% and 0.054%), the largest capacitance
276.7 of 300 fF (280.3), the standard-cell area 3.974 mm2 (3.740), setup-type slack +0.107
ns (+0.070) and hold +0.088 ns (+0.073). The frozen check held release 1.1's ports, pins,
pin order and outline, 4 of 4 items. The project's checks that make signoff runs afterwards
all passed: the scan shift through all 16 chains, the reset check with no unknown output and
none of 6,480 gate enables unknown, the clock report, the floorplan check on the placed and
the final DEF, the power breakdown and the load counts. make signoff took 2 h 48 min in all
and failed on the sign-off command's result alone.

Run 64 is ``make release-1.2`` with four threads in the working copy. It checked release
1.2 out of the history and built it in 8 min 58 s, and its final DEF came out byte for byte
as that of runs 39 and 46. Run 65 wrote release 1.3's hand-off views from run 61's layout
with ``make handoff``, and ``make check-handoff`` passed every view.

Run 66 is .ci/run on a clean clone of commit cefb12c with an empty HOME, in the file system
of 3.86 GB of run 40, while run 63 ran beside it. It passed in 22 min 19 s with at most
3,493 MB in use, its final DEF is run 61's, and in it the layout proof folded 6,195 copies
and passed, the fold refused its bad case and the clock check refused the spread of
tests/cases/clocks_bad_shift.txt.

7. Copies of six flops: the layout of release 1.3
=================================================

Commit bf237ea sets ``leaf_fanout`` 6 and ``leaf_span`` 60 in flow/clock_trunk.tcl, run
68's setting. Run 69 is ``make final`` on the working copy at that commit with eight
threads; its final DEF is run 68's (twelve threads) byte for byte, so run 68's clock
report, routed slack and route check above are run 69's. The structure has 8,488 leaf
gates (284 of the RTL and 8,204 copies), 2,187 sg13g2_buf_16 nodes and repeaters, 1,041
sg13g2_buf_4 leaf buffers and 1,042 sg13g2_buf_2 cells in 818 balancing chains. The walk of
the latest core flop (late arrival 2.715 ns) takes 0.18 ns at the pin and mux, 0.22 ns in
the root gate, 0.66 ns in the trunk and upper levels, 1.26 ns in chains, 0.14 ns at the
first level and 0.25 ns in the gate copy and its net; the latest mem_clk flop (2.640 ns)
takes 0.21, 1.02, 1.11, 0.14 and 0.17 ns. The latest core flop is another than run 61's, a
steering register of lane 1 about 330 um from the root gate, with 0.15 ns less trunk and
0.14 ns more chain. Global route ends 1,061 tracks over the adjusted capacity on 644 edges
(356 in run 61), none short of real tracks, 1,006 of them in the south-east quarter along
the row store's channel; detailed routing is clean. Utilization over the L is 67.3%
(66.7%).

Run 71 is the sign-off command's clocks and rtl checks (``--only clocks,rtl``) on run 68's
layout. Both passed::

   PASS  rtl          7 of 7 items passed, 512 s
         note: not a full proof: 33 of 91556 compare points rest on 20000 random cycles
   PASS  clocks       19 of 19 items passed, 2859 s
   figures: clock_latency_ns=2.5111 clock_skew_ns=0.39361 port_skew_ns=0.18618 clock_slew_ps=136.49

The clock slew at the typical corner is 136.49 ps against 179.86 ps in run 63. The rtl
check left 33 points to its random runs, as in run 62 (34). On run 63's layout it had left
214 points undecided, and its folder there holds a further reading of the RTL that the
folders of runs 62 and 71 lack; the 101 registers without a partner were exactly the
netlist's registers of unpacked arrays in output_fetch and output_timing (such as
``u_output_fetch.queue_id[0][0]``), which that run named in flat form on the RTL side
(``u_output_fetch.queue_id[0]``, ``record_vout[12]``). Why the points of run 61's layout
stayed undecided was not established; the check passes on release 1.3's layout.

Run 70 is ``make signoff`` on a clean clone of commit bf237ea, with run 69's final DEF. It
took 2 h 46 min and failed one check of 30::

   FAIL  electrical   18 of 19 items passed, 5242 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wready
   figures: ... power_mw=151.63 ... setup_slack_ns=0.13651 hold_slack_ns=0.085306 ...
   SIGNOFF FAIL ladyfish_dnc (not signed off): 29 passed; failed: electrical

The repair after the tree (flow/cts.tcl) had rebuilt axi_wready's input buffer and its load
into one sg13g2_nand2b_2 on the port (``remap56309`` in the tree stage's DEF; the placed DEF
has the port on a buffer). Run 61's repair had not. Run 75 marked every net between a port
and its one buffer do-not-touch before that repair (510 nets): the ports kept their buffers,
but the repair's other choices changed and the worst routed slack at the slow corner fell
from +0.261 to +0.038 ns (recovery into the row store's memory registers, behind a reset
tree of about forty buffers), with 1,375 tracks of overflow. That was dropped. Commit
3903add instead adds a step to the routed ECO (flow/port_buffers.tcl): before the timing
repair rounds it finds each signal port that meets a cell other than a buffer, inverter,
delay cell, tie or diode, puts an sg13g2_buf_4 beside its pin with every other cell locked,
routes the two nets again and keeps the port's net from the later rounds; it fails if a
port still meets logic. Run 76 is ``make final`` at that commit: one port before, none
after, the buffer at (2847.36, 1369.53) um, 0 antenna violations, and the clock report,
routed slack (+0.261/+0.194, +3.118/+0.089, +2.093/+0.278, +6.317/+0.092 ns) and overflow
(1,061) of run 69. Its bad case (tests/cases/port_meets_logic.tcl, ``make
port-buffers-fails``) wires axi_bresp[0] past its buffer to an sg13g2_or2_1, and the step
refuses it.

Run 77, ``make signoff`` on a clean clone of commit 3903add, was cut by a stop of the
machine before it ended and left no result. Run 81 is ``make signoff`` on a clean clone of
commit 72719d4 beside the locked limits; its flow is that of 3903add with the bad case's
switch added to the port-buffer step. It took 3 h 17 min (a CI run beside it for its first
hour), with at most 23.3 GB in one process, built run 76's final DEF byte for byte (md5
24a89a3f82b2766d4bd7cb5cebe2a419), and signed it off::

   PASS  rtl          7 of 7 items passed, 3510 s
   PASS  electrical   19 of 19 items passed, 5467 s
   PASS  clocks       19 of 19 items passed, 8416 s
   PASS  power        7 of 7 items passed, 9115 s
   clocks slew/func/typ_1p20V_25C 136.49 ps (at most 150); 0 of 29612 pins over
   electrical port_buffers 0 ports meet logic with no buffer or pad between
   figures: ... cell_area_um2=4.0333e+06 ... power_mw=151.63 ... setup_slack_ns=0.13651 hold_slack_ns=0.085306 ...
   SIGNOFF PASS ladyfish_dnc: 30 passed; not applicable: rebuilt, levels, faults, record

Power at the workload is 151.63 mW: clock group 79.68 mW (the 8,489 clock gates 19.52 mW),
sequential 38.58, combinational 16.81 and macros 16.56 mW. Sign-off slack setup/hold by mode
and corner (ns): func slow +0.137/+0.213, typ +2.357/+0.139, fast +3.059/+0.085; shift slow
+1.882/+0.286, typ +4.777/+0.168, fast +6.370/+0.092. IR drop VDD 0.161% (1.93 mV), VSS
0.107% (1.28 mV); capacitance 276.5 of 300 fF; clock latency 2.511 ns and port skew 0.186 ns
in the clocks check. The figures are run 70's, whose layout lacked only the one port buffer.
The rtl check passed, as in run 71, so run 63's failure was not seen again. Every project
check after the sign-off command passed (scan shift 16 of 16 chains, reset check, clock
report, floorplan checks, power breakdown within 0.000% of the report, load counts). The
bench took 77 s, over the 40 s aim (46 s in run 70, alone on the machine).

Run 72 is .ci/run on a clean clone of commit bf237ea with an empty HOME (20 min 14 s, on the
main disk), and run 78 on a clean clone of commit 0d40ade, which holds the port-buffer step,
in the file system of 3.86 GB of runs 40 and 66: it passed in 22 min 22 s with at most 3.64
GB in one process and 3.2 GB of the file system used, and built run 76's final DEF byte for
byte (md5 24a89a3f82b2766d4bd7cb5cebe2a419); the fold refused its bad case there. Run 82 is
.ci/run on a clean clone of commit 72719d4, which adds ``make port-buffers-fails`` to ``make
ci``, in a new file system of the same size, beside run 81. It failed after 23 min 6 s: the
proof of the flat netlist against the unit netlist (``make equivalence-units``) ended
without an answer after 307 s because its certificate had no more room on the disk, while
the bad case had written a second database of 580 MB beside it; of the 29 unit proofs, 28
were proved and output_fetch's stayed open as listed, and every other target passed. Commit
7b24778 runs the bad case and the port-buffer step in one session, so that nothing is
written (3 s), and run 83 is .ci/run on a clean clone of that commit in a new file system of
3.86 GB: it passed in 21 min 38 s with at most 3.68 GB in one process, built run 76's final
DEF byte for byte, and the bad case refused its layout as before. The file system's use
peaked at 3,498 MB, 98 MB short of full, in the last seconds of the flat-to-unit proof,
which then ran alone; run 40 had peaked at the same figure. Run 85 is .ci/run on a clean
clone of commit c8b584c, which declares release 1.3 and takes the two sign-off rows off
signoff/pending, alone on the machine in a new file system of 3.86 GB: it passed in 18 min
38 s with at most 3.48 GB in one process and run 76's final DEF, and the file system's use
peaked at 3,533 MB, 64 MB short of full, again at the end of the flat-to-unit proof. Runs 73
and 79 wrote release 1.3's hand-off views from the layouts of runs 69 and 76 with ``make
handoff`` (1 min 40 s), and ``make check-handoff`` passed every view. Run 74 is ``make
release-1.3`` with four threads in the working copy for commit bf237ea: 8 min 36 s, and the
final DEF of runs 68 to 70 byte for byte; the target now names commit 72719d4. Run 84 is
``make release-1.3`` with four threads in the working copy for commit 72719d4: 7 min 58 s,
with at most 2.78 GB in one process, and the final DEF of run 76 byte for byte. Run 80
rebuilt the ECO and final stages in the working copy once the bad case's switch, which only
the bad case sets, was added to the port-buffer step (commit 72719d4): the final DEF of run
76 byte for byte.

8. Not checked
==============

The structure was judged on release 1.2's placement only; a new placement would give other
groups and chains. ``make signoff-1.2`` was not run again, nor ``make signoff-1.3`` (run 81
is ``make signoff`` on a clean clone of that commit). The clock structure adds no check of
its own beyond the clock report, the walk and the fold; the gate enables remain untested by
scan (design review, finding 21). Why the sign-off command's rtl check left points
undecided on run 63's layout was not established; it passed on the layouts of runs 68 and
76 (runs 71 and 81). The port-buffer step's bad case tests its judgement only; its mending
was exercised by the flow alone (run 76), and on a layout that holds fill cells it finds no
room for the buffer.
