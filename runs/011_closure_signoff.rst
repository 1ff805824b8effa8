==========================================================
Runs 22 and 23: closure sign-off and clean-clone CI
==========================================================

Run 22 is ``make signoff`` at commit e5c6ab7 in a checkout whose build folder held run 21's
stages. Every stage stamp matched the content hashes of that commit's files, so the flow ran
nothing and the target went straight to the sign-off command and the project's checks; no
fresh rebuild from an empty folder was made for it. The first attempt ran the sign-off
command with twelve checks at a time and the kernel ended it for lack of memory after 38
minutes, with every check that had finished passing (lock, design, size, bench, coverage,
structure, antenna, equiv, mutants, gatesim, rtl, placement, crossings, power); the
project's scan shift, reset check, clock report and floorplan check then ran and passed.
The sign-off command was run again alone with five checks at a time (``SIGNOFF_JOBS``
now defaults to 5), and its report is the one below. Run 23 is ``.ci/run`` on a clean clone
of commit d020f2e with an empty HOME.

1. Sign-off report
==================

The lines below are those of the second attempt that had been printed when this record was
written; the run was still timing the layout.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  bench        18 of 18 items passed, 64 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  antenna      1 of 1 items passed, 606 s
   PASS  placement    3 of 3 items passed, 648 s
   PASS  crossings    18 of 18 items passed, 744 s
   PASS  gatesim      22 of 22 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 2390 s
   PASS  mutants      2 of 2 items passed, 2718 s
   PASS  grid         7 of 7 items passed, 3010 s
   PASS  power        7 of 7 items passed, 3404 s
   PASS  lvs          10 of 10 items passed, 3429 s
   PASS  macros       7 of 7 items passed, 3782 s

2. Project checks
=================

::

   chains: 16 passed, 0 failed
   scan shift: PASS after 3716 shift cycles
   reset X check: 1509727 samples, 11 register reads, vout_de high on 3840 clocks, 0 unknown
   reset X check: PASS
   PASS clock_skew_core_clk 0.217 ns, limit 0.6
   NOTE  utilization over the L: 62.4% of rows and macros, target 62.0% at RTL freeze
   FLOORPLAN CHECK PASSED

Every line of the clock report passed in both modes; its figures are in the record of run
21.

3. Before and after, by class
=============================

The table below compares sign-off run 11, on the first routed layout at the trial outline,
with run 22.

.. table:: Classes, run 11 and run 22

   ============================  =================================  =================================
   Class                         Run 11                             Run 22
   ============================  =================================  =================================
   Port buffers                  18 ports without one               fixed in the flow (electrical
                                                                    check pending at this record)
   Global route overflow         259 tracks on 194 edges (run 10)   1,068 tracks, first pass (run 21)
   Static drop VDD / VSS         0.070% / 0.443%                    pending at this record
   Outline                       5000 x 2680 um, 63.4%              5000 x 2740.48 um, 62.4%
   Routed setup, worst           +0.741 ns (run 10)                 +0.582 ns (run 21, shift slow)
   Routed hold, worst            +0.098 ns (run 10)                 +0.072 ns (run 21, func fast)
   Core tree insertion, skew     2.122, 0.251 ns                    2.009, 0.217 ns
   Antenna violations            0                                  0
   Bench                         17 of 17, 57 s                     18 of 18, 64 s with its build
   ============================  =================================  =================================

4. Clean-clone CI
=================

Run 23 passed in 18 min 45 s: the sign-off command's lock, design, bench, coverage and mutant
checks, the flow at full size to GDS, the early sign-off run, the floorplan, slack, route and
clock checks, both equivalence jobs, the unit-by-unit proof, the scan shift, the reset check,
the clock bound assertions, and each project check on its bad input. The lock check was N/A
there, because a clean clone has no lock folder beside it. Both equivalence jobs ran in CI for
the first time since commit 0b7599e dropped their rule by accident.
