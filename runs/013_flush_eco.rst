=====================================================================
Runs 30 to 34: the input flush ECO, release 1.1
=====================================================================

Release 1.0 lets a frame that is held pending survive an input FIFO flush that lands in the
cycle in which the frame is activated. Release 1.1 fixes this as a functional ECO on release
1.0's routed database. Run 30 is the top-level testbench on the released RTL, run 31 the ECO
at full size, run 32 its partial sign-off while the layout was judged, run 33 ``make
signoff`` on a clean clone and run 34 continuous integration on a clean clone.

1. The fault (run 30)
=====================

Specification section 8.2 says that a flush of the input FIFO (a vin reset or a monitor
reset) cuts the active field and drops a frame that is held pending. In field_control,
input_lost is high for one core cycle, the cycle after the first cycle of the row store's
fifo_rd_flush. Two cycles were suspected:

* A held frame activates in the cycle after the field before it ends (active low,
  frame_pending high, no frame_begin). ``activate`` did not look at input_lost, and ``cut``
  needs ``active``, so a flush in that cycle activated the frame. Its remaining rows were
  flushed, and its field ran on later rows once ``current`` cleared at the next frame start,
  and was written and shown. This case is reached from the ports.
* A frame start in the cycle of input_lost kept the frame pending, since frame_begin had
  priority. This case is not reached from the ports: frame_begin is registered from a row
  store write granted in the cycle before, a write is never granted while fifo_rd_flush is
  high, and input_lost is registered from fifo_rd_flush in that same cycle. Only a scan load
  can set both. The unit test of field control drives it directly.

The bench run flush_pending (eco/ladyfish_tb_flush.patch) uses FRAME_ROWS = 12 without
blending. The DRAM model slows the write side of a bottom field's last line, so that the
next frame starts while that line still issues and is held pending. From the AXI write
bursts 12 to 35 of that line the run finds a reference core edge, and it then steps the
flush across the field's end: rst_vin_n by half a core cycle, and a vin_clk stop on the
first vin_clk edge of the next core cycle. A flush that is seen one core edge after the last
one that cut the bottom field lands in the held frame's activation cycle, which the run
reports as a hit. The patched RTL counts such flushes in a simulation-only checker and prints
the count at the end.

On the released RTL with the checks patched in (build/eco1/released), the four-state run
failed. The assertion fired at 669,693 ns, core_clk edge 72,322, and the scoreboard found
the frame's field written from the wrong rows::

   ERROR: field_control.sv:444: field_control: frame activated in a cycle of input_lost
   783211 ns: field of frame 6 completed but its input was broken
   frame 6 line 1 word 24: DRAM 801338a13380134, model 801368a13680136 (1255 of 1920 words differ)
   953211 ns: field of frame 8 completed but its input was broken
   1040806 ns: no field from frame 7
   BENCH FAIL: 8 errors

Without the checks (rtl/ as released), the scoreboard gives the same errors, and in a longer
run the output showed frame 6's bad field. With FRAME_ROWS = 4 a hit on the released RTL
led only to an overrun and STATUS.FIELD_DROPPED, and that run passed, which is why the run
uses 12 rows.

2. The fix
==========

eco/field_control_flush.patch gives input_lost priority over frame_begin for frame_pending,
and takes ``~input_lost`` into ``activate``. eco/field_control_assertion.patch adds two
assertions (no activation in a cycle of input_lost, no frame pending after it) and the hit
counter. Both patches, and the bench patch, are applied by ``make eco-sources`` to a copy
in build/eco1/src; build/eco1/released has the checks and the bench run without the fix.

3. The ECO at full size (run 31)
================================

``make eco-final`` at commit dff1311 synthesizes the patched copy with release 1.0's script,
compares the two synthesized netlists and edits release 1.0's final database:

* Changed registers. Both netlists are simulated over 16,384 random assignments of the
  register, memory and port outputs, with even and skewed shares of ones. 77 register inputs
  differ, all in field control: active, started, current, whole, parity, blend_en,
  frame_pending, line_busy, buffer (3), lines (10), line_next (10), first_row_next (12),
  pair_base_next (2), field_steer_y (16) and field_steer_c (16). No memory input or output
  port differs.
* Cones. Each changed register's fan-in cone is taken from the patched netlist. A net of a
  cone whose values equal those of a net of release 1.0's netlist, and whose driver is still
  in the layout, is taken from the layout (186 nets, mostly register outputs); the other
  230 gates are added. A gate's output is never taken for a register's output, since an
  earlier draw matched a new a21oi gate to line_next[6]'s Q_N and the register-by-register
  proof then named line_next[6].
* Sweep. The old data nets of the 77 registers are disconnected, and every cell that then
  drives nothing is removed: 186 cells (35 nand2, 33 a22oi, 32 inv, 31 o21ai, 17 buffers,
  11 a21oi, 4 hold delay cells and 23 others). Register outputs that nothing reads are left
  open.
* Placement. Fill is removed, every other cell is locked, and only the new cells are
  legalized from the centre of the cells they connect to, inside field control's region.
  Six moved more than twelve rows, at most 90.5 um, for lack of a nearer free site.
* Routing. The 468 touched nets lose their wires and are routed again incrementally:
  global routing left 1 gcell edge over the adjusted capacity by 1 track, and detailed
  routing ended with 0 violations and no antenna violation. The release's routed repair
  then ran in its four sessions and found nothing to repair. Fill and GDS are the flow's
  own steps.

Release 1.0 has no spare cells, so this is an all-layer ECO: the new cells take base layers.
The whole of ``make eco-final`` took 2 min 51 s on the working build. On a clean clone of
commit 550abbc, release 1.0's flow and the ECO together took 7 min 38 s, and release 1.0's
final DEF and netlist came out the same byte for byte as those of the working build.

.. table:: The edit

   ==============================  =======
   Figure                          ECO
   ==============================  =======
   Changed register inputs         77
   Cells added                     230
   Cells removed                   186
   Layout nets reused              186
   Nets touched by the edit        468
   Cells moved (frozen check)      0
   Cells resized (frozen check)    0
   ==============================  =======

Paths through the new cells (run 31, flow extraction, func): setup +1.24 ns at the slow
corner (pair_base_next[1]), hold +0.20 ns at the fast corner (lines[6]).

4. Checks of the ECO (runs 31 and 32)
=====================================

.. table:: Release 1.0 against the ECO

   ==============================================  ===================  ===================
   Figure (flow extraction)                        Release 1.0          ECO
   ==============================================  ===================  ===================
   Routed slack func slow, setup / hold (ns)       +0.867 / +0.183      +0.867 / +0.183
   Routed slack func fast                          +3.450 / +0.073      +3.450 / +0.073
   Routed slack shift slow                         +0.582 / +0.256      +0.582 / +0.256
   Routed slack shift fast                         +5.706 / +0.102      +5.704 / +0.102
   Router DRC, unrouted nets                       0, 0                 0, 0
   Clock insertion / skew, core (ns)               2.009 / 0.217        2.009 / 0.217
   Scan chains flushed                             16 of 16             16 of 16
   Unknown outputs after reset                     0                    0
   Floorplan check verdicts                        33                   33, the same
   Utilization over the L (final DEF)              63.4%                63.4%
   ==============================================  ===================  ===================

The equivalence proofs passed: the ECO's routed netlist against the patched synthesized
netlist register by register and with free registers, that netlist against the patched
RTL, and unit by unit, where the 28 units and the top's connections were proved against the
patched RTL, the patched flat netlist against the unit netlist, and the 27 units other than
field control have the same text as release 1.0's unit netlist. Release 1.0's routed
netlist against the patched synthesis was rejected at u_field_control.active.

The floorplan check reads a placed layout. On a final DEF it fails the notch's routing
obstructions, which the final database no longer holds, and the scan chains, whose trace
does not pass hold buffers; it does so for release 1.0's final DEF too, and the ECO's gives
the same 33 verdicts. The ECO's final DEF has no signal wire point in the notch (a count
over its NETS section). The scan shift flushes all 16 chains on the ECO netlist.

Run 32, ``signoff run signoff/ladyfish_dnc_eco1.toml --only frozen,goals,slack,electrical``
on the first edit (228 cells added, 188 removed), passed frozen, slack and electrical with
release 1.0's sign-off slack: setup +0.640 ns func slow, recovery +0.321 ns shift slow, hold
+0.056 ns func fast.

5. make signoff on a clean clone (run 33)
=========================================

``make signoff THREADS=8 SIGNOFF_JOBS=5`` on a fresh clone of commit dff1311 in an empty
build folder: release 1.0's synthesis and flow to GDS, the ECO, the sign-off command in full
on signoff/ladyfish_dnc_eco1.toml with ``--record``, then the cell exception check, the scan
shift, the reset check, the clock report and the floorplan comparison on the ECO layout. The
target passed in 109 min 3 s. The commits after dff1311 change no flow input. Report lines::

   PASS  bench        19 of 19 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  frozen       7 of 7 items passed, 952 s
   PASS  rtl          7 of 7 items passed, 2745 s
   PASS  mutants      2 of 2 items passed, 2912 s
   PASS  drc          3 of 3 items passed, 3319 s
   PASS  electrical   19 of 19 items passed, 3914 s
   PASS  slack        39 of 39 items passed, 3928 s
   PASS  ir           2 of 2 items passed, 5333 s
   PASS  routing      6 of 6 items passed, 5923 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=1.7854e+05 cell_area_um2=3.6441e+06 power_mw=190.22 setup_slack_ns=0.32116 hold_slack_ns=0.055597
   SIGNOFF PASS ladyfish_dnc-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone's location; in the working copy the
same configuration's lock check passed (2 of 2). The frozen check kept ports, pins, pin
order, outline, clock tree and placement, the 186 removed cells being its listed
exceptions, with cells_added 230, cells_removed 186, cells_moved 0, cells_resized 0 and
nets_rerouted 712, each within its goal. Mutants: 29 of 30 caught over all modules and 19 of
20 in control logic. The row store's flush_seen mutant was proved to change no output on the
patched RTL.

.. table:: Sign-off, release 1.0 (run 26) and 1.1 (run 33)

   ==============================================  ===================  ===================
   Figure                                          Run 26               Run 33
   ==============================================  ===================  ===================
   Verdict                                         SIGNOFF PASS, 29     SIGNOFF PASS, 29
   Setup-type slack, worst (recovery, shift slow)  +0.321 ns            +0.321 ns
   Hold slack, worst (func fast)                   +0.056 ns            +0.056 ns
   Capacitance, worst                              283.6 of 300 fF      283.6 of 300 fF
   Static IR drop VDD / VSS                        0.083% / 0.111%      0.083% / 0.111%
   Power at the workload                           190.2 mW             190.2 mW
   Synthesized cells                               178,283              178,543
   Standard-cell area                              3.644 mm2            3.644 mm2
   ==============================================  ===================  ===================

6. Continuous integration (run 34)
==================================

.ci/run on a fresh clone of commit 236fac0 with an empty HOME passed in 16 min 28 s while
run 33 used the same machine. It builds release 1.0 and the ECO stage by stage and then runs
the checks three at a time. A first try at commit dff1311, three at a time from the start,
failed in 6 min: the flow's own make took its floorplan and synthesis goals in parallel, and
the scan and reset checks wrote their netlist before the final database existed.

7. Not checked
==============

* The changed registers and the reused nets are found by simulation; only the proofs show
  that none was missed or wrongly matched, and they did so here.
* The new run and the unit test do not catch the mutant that sticks row_store's flush_seen
  at 0. With the fix, input_lost held through the whole flush does at the ports exactly what
  the one-cycle pulse does: the held frame is dropped in the first cycle, no activation or
  frame start can come during the flush, and input_lost falls a cycle after it. On release
  1.0 the mutant hides the fault, since the activated frame is cut in the next cycle.
* The scoreboard and the model do not model dropped frames; flush_pending sets the expected
  outcome itself and checks that no flushed held frame writes a field.
