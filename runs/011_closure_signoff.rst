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

The second attempt's report (run 22) follows, notes shortened to those that bear on the
result.

::

   N/A   frozen       the configuration freezes nothing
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
           note: survivor 24 (all): rtl/lane_filter.sv:74: 'rounded > 15'd1023' stuck at 0, in the logic of g_lane[1].u_lane.u_filter.filtered
           note: survivor 102 (control): rtl/row_store.sv:202: u_row_store.flush_seen stuck at 0
           note: survivor 110 (control): rtl/axi_master.sv:602: bit 1 of 'error_gap - 4'd1' stuck at 0, in the logic of u_axi.error_gap (Yosys's $sub, pin Y, bit 1 of 4)
   PASS  grid         7 of 7 items passed, 3010 s
   PASS  power        7 of 7 items passed, 3404 s
   PASS  lvs          10 of 10 items passed, 3429 s
   PASS  macros       7 of 7 items passed, 3782 s
   PASS  parasitics   3 of 3 items passed, 4033 s
   FAIL  electrical   17 of 19 items passed, 4033 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer55692/X 315.4 fF (at most 300), rebuffer55724/X 309 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst rebuffer55692/X 315.4 fF (at most 300), rebuffer55724/X 309 fF (at most 300)
   PASS  corners      12 of 12 items passed, 4043 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 4043 s
   PASS  exceptions   3 of 3 items passed, 5316 s
   PASS  clocks       19 of 19 items passed, 5316 s
   PASS  constrained  19 of 19 items passed, 5316 s
   PASS  sdc          26 of 26 items passed, 5317 s
           note: [[timing.clock]] core_clk_* matches no clock
           note: [[timing.clock]] vin_clk_* matches no clock
           note: [[timing.clock]] vout_clk_* matches no clock
           note: [[timing.clock]] mem_clk_* matches no clock
           note: [[timing.clock]] cfg_clk_* matches no clock
   PASS  ir           2 of 2 items passed, 6130 s
   PASS  routing      6 of 6 items passed, 6677 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_field_line_cycles=1885 bench_cycles=51357 synth_cells=1.7828e+05 die_area_um2=1.3702e+07 core_area_um2=1.3555e+07 cell_area_um2=3.6437e+06 wire_length_um=1.3769e+07 power_mw=190.21 period_ns=9.259 setup_slack_ns=0.30877 hold_slack_ns=0.055476 timed_endpoints=1.56e+05 exceptions=14 excepted_endpoints=39324 max_delays_ns=9.259
   SIGNOFF FAIL ladyfish_dnc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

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

The one failure is capacitance at two buffer outputs. Sign-off times the slow corner at max
RC, which it takes as the kit's nominal extraction times 1.12, and the flow's routed repair
judges the nominal extraction, on which both pins are under 300 fF by that factor. The row
ladyfish_dnc:electrical:capacitance/* now stands in signoff/pending with the figures; the fix
(a capacitance margin of 12% or more in the routed repair) has not been made or run. The drop
on VSS fell from 5.31 to 1.33 mV once the row under the notch edge stopped at the notch, and
VDD and VSS now drop about equally. The locked [[timing.clock]] patterns (core_clk_* and
the others) still match no clock.

3. Before and after, by class
=============================

The table below compares sign-off run 11, on the first routed layout at the trial outline,
with run 22.

.. table:: Classes, run 11 and run 22

   ============================  =================================  =================================
   Class                         Run 11                             Run 22
   ============================  =================================  =================================
   Port buffers                  18 ports without one               0
   Capacitance                   pass                               2 pins over 300 fF at max RC
                                                                    (315.4 and 309 fF)
   Global route overflow         259 tracks on 194 edges (run 10)   1,068 tracks, first pass (run 21)
   Static drop VDD / VSS         0.070% / 0.443%                    0.08% / 0.11%
   Sign-off setup, hold          +0.694, +0.084 ns                  +0.309, +0.055 ns
   Power at the workload         209.9 mW                           190.2 mW
   Verdict                       FAIL, 25 passed, 4 failed          FAIL, 28 passed, electrical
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
