=====================================================================
Runs 39 to 46: build folder size, hand-off views, gated clock trees
=====================================================================

Release 1.2's continuous integration stopped in the fill step with no space left on the
device, after the flow had routed the block. These runs shrink what the flow keeps, write
and check release 1.2's views, and try to bring the gated core tree back under the
specification's insertion limits. Release 1.2's design files are unchanged throughout.

1. Build folder
===============

Run 39 is ``make final``, ``make -k -j3 ci`` and ``make handoff`` on commit 41ef172. The
flow took 5 min 49 s at 8 threads and make ci passed in 12 min 36 s. The flow's results
folder held 6.2 GB, with the routed database of 580 MB four times (the fill cell step, its
copy under the stage's name, the fill step's copy and the final database) and every step's
database kept beside its stage's. make ci then added 1.8 GB at its peak (the early
sign-off's copy of the layout, the synthesis stages for the proof, the proof's own folders
and the netlist simulations)::

   5_3_fillcell.odb  580,201,131      2_floorplan.odb          106,107,591
   5_route.odb       580,201,131      2_4_floorplan_pdn.odb    106,107,591
   6_1_fill.odb      580,201,131      3_1_place_gp_skip_io.odb 106,107,591
   6_final.odb       580,201,131      3_2_place_iop.odb        106,107,591

Each stage now keeps only the database that the next stage starts from, the routing and
repair steps move their databases instead of copying them, and the GDS is written once.
With ``KEEP_RESTART=0``, which .ci/run sets, the databases that only a restart of a later
stage would read go as soon as they are read. Run 40 is .ci/run on a clean clone of commit
9dc84e3 with an empty HOME, in a file system of 3.86 GB made for the purpose. It passed in
19 min 38 s, with other jobs on the machine, and the file system's use peaked at
3,498 MB. Its final DEF is byte for byte that of run 39. Its GDS differs from run 39's in
1,302 bytes of the same length, which are the date stamps of the structures.

.. table:: Results folder after make final

   ========================  ==========  ==================
   Build                     Results     Peak with make ci
   ========================  ==========  ==================
   Run 39, every copy kept   6.2 GB      8.4 GB
   Run 40, KEEP_RESTART=0    1.7 GB      3.5 GB
   ========================  ==========  ==================

2. Hand-off views
=================

``make handoff`` wrote release 1.2's views from run 39's final database in 1 min 20 s, and
``make check-handoff`` passed every view::

   PASS build/flow/handoff/ladyfish_dnc.lef: outline L in a 5000 x 2740.48 um box; obstructions cover it on Metal1 Metal2 Metal3 Metal4 Metal5, partly on TopMetal1
   PASS build/flow/handoff/ladyfish_dnc.lef: every signal pin within 0.5 um of the L's edge, none obstructed
   PASS build/flow/handoff/ladyfish_dnc_func_fast.lib: 570 pins, 500 with timing; none on 52 exempt ports; none on scan_en scan_out[0] ...
   PASS hand-off views

Each timing model is written with one corner loaded. The func fast model was also written
from the func constraints with their set_driving_cell line, in a session of its own, and
came out the same as the one from the constraints without it, apart from the library's name.

3. Gated clock trees
====================

Release 1.2's core tree reaches its latest flop at 3.123 ns on the routed layout, against
the specification's 3.0 ns, and cfg_clk, which the tree builder balances through the test
clock muxes against the core tree, at 3.548 ns against 2.7 ns. A walk of run 39's final
tree from each of the 285 clock gates shows where the time goes. The main tree reaches the
284 leaf gates at 0.88 to 2.53 ns, each gate adds 0.14 to 0.34 ns, and behind a gate the
tree builder puts two to eight levels, up to 1.28 ns, for groups of 13 to 320 flops. The flops
of clock control, which no leaf gate serves, sit behind 19 single-fanout buffers that pad
them to the gated branches::

   g_lane[0].u_lane.g_hold[4].u_gate_hold.u_gate       gate 1.894  out 2.150  196 sinks  6 levels  3.099 to 3.237
   u_wdata_fifo.g_storage[53].u_gate_storage.u_gate    gate 1.795  out 2.106   65 sinks  7 levels  2.948 to 3.189
   u_row_store.u_ram_c_hi.u_gate_access.u_gate         gate 2.291  out 2.543   74 sinks  5 levels  3.125 to 3.169

Runs 41 to 44 tried to shorten the gated branches at the clock tree stage, each from the
floorplan through the tree, judged with the project's clock report on the placement's
wire estimate (``make clock-report``), which reads later than the routed layout (3.385
against 3.123 ns on the core tree). Runs 41 and 42 split each leaf gate after global
placement into copies that each serve a group of at most 32 or 8 of its sinks, taken by
halving the group's box, with the same enable, test enable and clock (commit 5a15b50,
taken out in 2b74ac5). Runs 43 and 44 gave the tree builder only sg13g2_buf_4, buf_8 and
buf_16, since run 42's trunk had an sg13g2_inv_1 of 0.443 ns and a buf_8 of 0.434 ns on
it, with and without the split into groups of 32.

.. table:: Latest flop per domain at the clock tree stage (ns, slow corner, placement estimate)

   ========================  =========  ========  =======  ========  =======  ==========
   Run                       Gates      core_clk  mem_clk  vout_clk  cfg_clk  Shift, all
   ========================  =========  ========  =======  ========  =======  ==========
   Run 39, release 1.2       284        3.385     2.275    2.121     3.729    3.729
   41, groups of 32          1,026      2.934     2.813    2.487     3.344    3.624
   42, groups of 8           4,038      3.190     2.284    2.732     2.674    3.226
   43, groups of 32, buffers 1,026      3.225     2.768    2.750     3.507    3.507
   44, buffers only          284        3.391     2.369    2.445     3.566    3.566
   Limit                     --         3.0       2.7      2.7       2.7      2.7
   ========================  =========  ========  =======  ========  =======  ==========

No run meets every limit. Splitting the gates moves the core tree's latest flop earlier
but the memory and video out trees later, and the tree builder's balancing makes the
outcome uneven from one group size to the next. The buffer list made every tree later. The
trunk from the root gate to the leaf gates (about 1.9 ns in run 42) is what remains, and a
trunk built by the project with its taps at the gates, so that the tree builder balances
only below them, is the next thing to try. Release 1.2 keeps its tree, and the insertion
misses stay in signoff/pending.

4. Sign-off
===========

Run 45 is ``make signoff`` on a clean clone of commit 2b74ac5, whose design files are
those of release 1.2, after the change of section 1. It took 111 min 38 s and built the
same final DEF as runs 39 and 40 byte for byte. Its results folder, with every restart
point kept, held 2.9 GB::

   PASS  frozen       4 of 4 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 2061 s
   PASS  slack        39 of 39 items passed, 2308 s
   PASS  power        7 of 7 items passed, 3297 s
   PASS  lvs          10 of 10 items passed, 4244 s
   figures: ... power_mw=86.029 period_ns=9.259 setup_slack_ns=0.070363 hold_slack_ns=0.07281 ...
   SIGNOFF PASS ladyfish_dnc: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every figure is run 37's. The lock check had nothing to compare in the clone's folder,
which has no locked limits beside it; ``signoff lock`` in the working copy gave LOCK PASS.
The project's checks that make signoff runs after the command passed: 16 of 16 chains in
the scan shift, the reset check with no unknown output and none of 285 gate enables
unknown, the clock report with the insertion misses open, the floorplan check on the
placed and the final DEF, the power breakdown and the load counts.

Run 46 is .ci/run on a clean clone of commit 3a9fd43, the state of run 45 with the unit
benches of the mutant survivors in make ci, again in the file system of 3.86 GB. It passed
in 18 min 23 s with at most 3,499 MB in use, and its final DEF is run 45's.
