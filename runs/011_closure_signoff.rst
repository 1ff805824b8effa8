==========================================================
Runs 22 and 23: closure sign-off and clean-clone CI
==========================================================

Run 22 is ``make signoff`` at commit @COMMIT@ in a checkout whose build folder held run 21's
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

@REPORT@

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

@TABLE@

4. Clean-clone CI
=================

Run 23 passed in 18 min 45 s: the sign-off command's lock, design, bench, coverage and mutant
checks, the flow at full size to GDS, the early sign-off run, the floorplan, slack, route and
clock checks, both equivalence jobs, the unit-by-unit proof, the scan shift, the reset check,
the clock bound assertions, and each project check on its bad input. The lock check was N/A
there, because a clean clone has no lock folder beside it. Both equivalence jobs ran in CI for
the first time since commit 0b7599e dropped their rule by accident.
