=========================================================================
Runs 24 to 28: capacitance margin in the routed repair, sign-off, release
=========================================================================

Run 22 failed sign-off on capacitance alone (runs/011_closure_signoff.rst). Run 24 was one
more attempt at the global route overflow, judged at global route and dropped; run 25 is
the flow with the capacitance fix; run 26 is ``make signoff`` on a clean clone; run 27 is
continuous integration on a clean clone; run 28 is the release run of the sign-off command.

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
   # west edge and top edge of the lower west memory

Global placement then moved most of the design: the first global route gave 70,654 tracks of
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

5. Run 26: make signoff on a clean clone
========================================

``make signoff THREADS=8 SIGNOFF_JOBS=5`` on a fresh clone of commit fd3acd6 in an empty
build folder: synthesis, the flow to GDS with the routed repair, the sign-off command in
full with ``--record``, then the scan shift, the reset check, the clock report and the
floorplan check. The target passed in 107 min 53 s. The layout is the same as run 25's.
The report, notes shortened to those that bear on the result::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  bench        18 of 18 items passed, 77 s
   PASS  structure    7 of 7 items passed, 119 s
   PASS  placement    3 of 3 items passed, 183 s
   PASS  antenna      1 of 1 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  grid         7 of 7 items passed, 1064 s
   PASS  gatesim      22 of 22 items passed, 1300 s
   PASS  macros       7 of 7 items passed, 2054 s
   PASS  rtl          7 of 7 items passed, 2305 s
           note: not a full proof: 28 of 91514 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2412 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design
                 of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2850 s
           note: survivor 24 (all): rtl/lane_filter.sv:74: 'rounded > 15'd1023' stuck at 0
           note: survivor 102 (control): rtl/row_store.sv:202: u_row_store.flush_seen stuck at 0
           note: survivor 110 (control): rtl/axi_master.sv:602: bit 1 of 'error_gap - 4'd1'
                 stuck at 0
   PASS  lvs          10 of 10 items passed, 3125 s
   PASS  parasitics   3 of 3 items passed, 3170 s
   PASS  electrical   19 of 19 items passed, 3171 s
           note: 640 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        39 of 39 items passed, 3180 s
   PASS  corners      12 of 12 items passed, 3181 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
                 times 1.12 and 0.88
   PASS  crossings    18 of 18 items passed, 3431 s
   PASS  power        7 of 7 items passed, 4069 s
   PASS  exceptions   3 of 3 items passed, 4635 s
   PASS  clocks       19 of 19 items passed, 4636 s
   PASS  constrained  19 of 19 items passed, 4636 s
           note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n,
                 rst_mem_n, rst_vin_n, rst_vout_n
   PASS  sdc          26 of 26 items passed, 4636 s
           note: [[timing.clock]] core_clk_* matches no clock (and the same for vin_clk_*,
                 vout_clk_*, mem_clk_*, cfg_clk_*)
   PASS  ir           2 of 2 items passed, 5587 s
   PASS  routing      6 of 6 items passed, 6115 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_field_line_cycles=1885 bench_cycles=51357 synth_cells=1.7828e+05
   die_area_um2=1.3702e+07 core_area_um2=1.3555e+07 cell_area_um2=3.6438e+06
   wire_length_um=1.3768e+07 power_mw=190.21 period_ns=9.259 setup_slack_ns=0.32116
   hold_slack_ns=0.055597 timed_endpoints=1.56e+05 exceptions=14 excepted_endpoints=39324
   max_delays_ns=9.259
   SIGNOFF PASS ladyfish_dnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The notes on [[timing.clock]] name the locked entries' patterns for generated clocks under
each master, which the locked limits mark as optional; the design has no generated clock.
The project's scripts then passed: scan shift 16 of 16 chains after 3,716 shift cycles, the
reset check with 0 unknown in 1,509,727 samples, the clock report in both modes and the
floorplan check.

Worst items of the report by mode and corner (ns)::

   setup/func/slow       +0.640  u_window_feed.clamped -> u_window_feed.next_word[446]/D
   recovery/shift/slow   +0.321  rst_cfg_n -> u_vin_capture.u_halfband.out_word[48]/RESET_B
   hold/func/fast        +0.056  u_ram_even.write_data_q[37] -> u_ram_even.u_macro/A_DIN[37]
   hold/shift/fast       +0.070  u_ocmd_fifo.wr_request -> u_ocmd_fifo.u_rd_sync_handshake.meta[1]
   hold/func/slow        +0.185  u_ram_c_hi.write_data_q[63] -> u_ram_c_hi.u_macro/A_DIN[63]
   capacitance (slow)    283.6 fF of 300, rebuffer49673/X

The func slow setup path, shortened (sign-off's setup.rpt, max RC)::

   2.1903 ^ u_window_feed.clamped$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
   2.7676 ^ u_window_feed.clamped$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
   3.3653 v rebuffer33455/Y (sg13g2_inv_2)            204.8 fF
   4.8974 ^ remap58232/Y (sg13g2_a21oi_1)             125.4 fF, slew 1.616
   ...      twelve inverters and buffers of the select fan-out
   9.9448 ^ u_window_feed.next_word[446]$_DFFE_PP0P_/D
  10.5849   data required time (clock at 11.1427, setup 0.3522, CRPR 0.0723)
   0.6401   slack (MET)

.. table:: Before and after, by class (run 22 against run 26)

   ========================================  ==========================  ==========================
   Class                                     Run 22                      Run 26
   ========================================  ==========================  ==========================
   Verdict                                   SIGNOFF FAIL, 28 passed     SIGNOFF PASS, 29 passed
   Capacitance, slow max RC                  2 pins over, 315.4 fF       0 over, worst 283.6 fF
   Setup-type slack, worst (ns)              +0.309                      +0.321
   Hold slack, worst (ns)                    +0.055                      +0.056
   Static IR drop VDD / VSS                  0.08% / 0.11%               0.083% / 0.111%
                                                                         (0.996 / 1.33 mV)
   Power at the workload                     190.21 mW                   190.21 mW
   Standard-cell area                        3.6437 mm2                  3.6438 mm2
   DRC, LVS, antenna, routing                pass                        pass
   ========================================  ==========================  ==========================

6. Run 27: continuous integration
=================================

``.ci/run`` on a clean clone of commit 78b3905 with an empty HOME passed in 17 min 47 s. The
run before it, on commit c1a2cca, failed at ``make slack``: the placement-stage hold of
-0.724 ns at the slow corner, which the flow repairs after the tree, had lost its row in
signoff/pending (flow_hold_slack) when the capacitance row was removed; the row was put
back.

7. Run 28: release run
======================

``signoff run signoff/ladyfish_dnc.toml --release -j 5`` ran on run 26's clone and build
after run 26, with the clone moved to commit b1b871e, whose flow inputs are those of fd3acd6
(``make -n final`` had nothing to do). ``make handoff`` and ``make check-handoff`` ran on the
same clone and build at that commit and passed (1 min 41 s).

The release run took 103 min 55 s and ended::

   PASS  lvs          10 of 10 items passed, 2117 s
   PASS  drc          3 of 3 items passed, 2476 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  electrical   19 of 19 items passed, 2625 s
   PASS  slack        39 of 39 items passed, 2637 s
   PASS  clocks       19 of 19 items passed, 4513 s
   PASS  ir           2 of 2 items passed, 5828 s
   PASS  routing      6 of 6 items passed, 6214 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ladyfish_dnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check that run 26 ran passed again with the same figures (setup-type +0.321 ns, hold
+0.056 ns, IR 0.083% / 0.111%, power 190.21 mW). The record check compared the 15 figures
with runs/signoff.csv as committed at b1b871e, which still held run 22's figures, and
found each within its tolerance. The release bars treated the project's own rows of
signoff/pending (grt_overflow, flow_hold_slack) as no open sign-off item; nothing under a
sign-off key was pending.

8. Run 29: continuous integration on the release documents
==========================================================

``.ci/run`` on a clean clone of commit c6416fe, which differs from 78b3905 in documents and
run records only, passed in 18 min 8 s with an empty HOME.
