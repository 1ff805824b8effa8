================================================================
Runs 86 to 101: release 1.4, buffer choice and crossing repairs
================================================================

Release 1.3's RTL had three defects that simulation at the block's ports showed after its
sign-off, and its sign-off configuration did not check the memories' read data capacitance
(design review, section 5, findings 22 to 25):

* The buffer choice counted the buffer of a field that had ended but still waited for its
  write responses as free. The next frame of that parity could take it, and the waiting
  field then completed and was shown while the new frame overwrote it.
* The core took the field record and the field complete notice on its gated clock, so
  during a root gate stop it kept the record of before the stop, for up to one output line
  after the restart.
* Every event and bus crossing took a source reset shorter than two destination periods as
  an event (the toggle's return to 0) or delivered the cleared hold register as data.
  FIELD_COUNT read 2 after one field and a 15 ns rst_mem_n, and the output side recorded
  top buffer 0 after a reset 50 to 80 ns after a bottom field's last response.

Release 1.4 is a new build: rtl/ changes in place, and the locked bench passes on it
unchanged.

1. Fix and review
=================

The core now keeps, on the ungated core_clk, the record, a list of fields that wait for
their responses, complete fields that the record does not show yet and, after a mem flush,
the fields that were waiting then (specification, section 8.3). The mem side sends a done
notice for every ended field and a complete notice when all responses were OKAY. Each
crossing's destination synchronizes the source reset through a two-flop chain that the
source reset clears at once, and holds its edge detector at the toggle's reset value until
one edge after the chain releases. The hold register of a bus crossing has no reset.

A review of that design by one reviewer with no part in it showed four faults (findings 26
to 29): the done notice arrived before the record, so a frame in between could take the
buffer that the output had just marked newest; a short rst_core_n made the core forget a
waiting field, which then completed after the next frame had taken its buffer; a core reset
during the last burst of an ended field completed it with stale beats; and an interface row
understated which notices rst_mem_n can lose. The first three were fixed in the RTL (commit
997240b), the fourth in the text. A completion within about three mem_clk cycles of
rst_core_n is left open and stated in section 8.3.

2. Bench runs at the ports
==========================

tests/notices holds five runs written from the specification, with their own memory model.
Each fails on release 1.3's RTL with its own lines (``make notice-bench-fails``) and passes
on release 1.4's (``make notice-bench``). Lines from release 1.3::

   notice_tb: field_pending FAIL: frame 4 writes buffer 1, which holds the field of frame 2 (the newest complete top field)
   notice_tb: gate_stop_record FAIL: frame 4 writes buffer 1, which holds the field of frame 2 (the newest complete and displayed top field)
   notice_tb: source_reset FAIL: case a: FIELD_COUNT reads 2 5 us after a 15 ns mem reset, expected 1
   notice_tb: status_events FAIL: VIN_LOST reads 1 3.00 us after a 10 ns rst_core_n pulse 5 ns after a cfg_clk edge
   notice_tb: core_reset_waiting FAIL: case a: top output field at 357.20 us shows buffer 1 with words of frames 2 and 3, expected buffer 0 with words of frame 0 only

The commit before the review's fixes (c53474e) fails core_reset_waiting in both of its cases
as release 1.3 does. status_events also fails on a copy of the RTL with u_vin_lost_event's
synchronized toggle inverted, a survivor of the mutant check that the locked bench leaves.
The sign-off's bench check runs the five beside the locked bench's twelve. No bench run
places a frame start in the 50 ns between a done notice and its record (finding 26), and
none reaches the window of about three mem_clk cycles left open for a core reset.

3. Layouts
==========

Run 86 is ``make final`` on the first mended RTL (commit 933bf89 with the routed repair's
read data margin). Its clock report missed three limits: core_clk reached 2.657 ns against
the 2.6 ns held in func, every flop in shift 2.706 ns against 2.7, and
u_prev_store.u_ram_odd's clock pin came 0.047 ns after its registers. The balancing aim was
2.795 ns, set by u_prev_store.write_data at the far north-west corner, and the branches near
the root were padded to it. The routed layout reads that far flop at 2.43 ns (late), so the
estimate had put it 0.1 ns or more too late.

Run 87 estimated the clock wires with Metal4's resistance and capacitance: nothing changed,
since the router prices clock trunks by the layers they will be routed on, and no layers
were set for clock nets before global routing. Run 88 sets the routing layers of global
routing (Metal3 to Metal5 for clock nets) before balancing (commit 2743f7e). The far branch
then reads 2.599 ns against 2.686, the aim falls to 2.709 ns, and every clock check passes.

Run 89 is the layout of the reviewed RTL (commit 997240b), and run 91 its routed repair
again with a slew margin (section 4). Run 92 rebuilt run 91's final DEF byte for byte on a
clean clone (md5 c6c7e934d34189becd8aa2a0ba76849d).

.. table:: Layouts of release 1.4 (slow corner, flow extraction, clock figures midway)

   ==========================================  ================  ================  ================
   Figure                                      Run 86            Run 88            Run 91
   ==========================================  ================  ================  ================
   Balancing aim (late, estimate)              2.795 ns          2.709 ns          2.542 ns
   core_clk insertion / skew, func             2.657 / 0.472     2.592 / 0.411     2.433 / 0.358
   vin, vout, mem, cfg insertion, func         2.608, 2.613,     2.571, 2.538,     2.401, 2.396,
                                               2.594, 2.611      2.564, 2.540      2.404, 2.392
   Every flop in shift / spread                2.706 / 0.472     2.645 / 0.411     2.493 / 0.391
   Memory clock pins vs. their registers       -0.152 to         -0.175 to         -0.173 to
                                               +0.047            -0.060            -0.041
   Routed setup / hold, func slow              +0.304 / +0.226   +0.359 / +0.186   +0.410 / +0.187
   Routed setup / hold, func fast              +3.223 / +0.086   +3.095 / +0.091   +3.302 / +0.095
   Routed setup / hold, shift slow             +1.411 / +0.277   +1.118 / +0.300   +1.553 / +0.297
   Routed setup / hold, shift fast             +5.993 / +0.092   +5.905 / +0.094   +6.128 / +0.096
   Global route overflow (tracks / edges)      4,144 / 1,198     5,291 / 1,672     6,051 / 2,153
   Router DRC violations                       0                 0                 0
   ==========================================  ================  ================  ================

Run 91's clock figures are run 89's but for vin_clk's skew (0.321 ns) and mem_clk (2.404 ns,
skew 0.304 ns). The port-buffer step added three buffers. Run 86's overflow is the global
route's last pass, the others its final count, which differed from the last pass by 1% in
run 89. The global route's overflow grew from release 1.3's 1,061 tracks to 6,051, none of
it on an edge short of real tracks, and detailed routing is clean. Its cause was not looked
for; it stays listed.

4. Sign-off checks on run 88
============================

Run 90 ran the sign-off command's crossings, electrical, sdc, constrained and exceptions
checks on run 88's layout. Crossings passed (19 of 19) with the new reset crossing into each
destination's chain. Electrical failed on slew at the slow corner::

   FAIL  electrical   17 of 19 items passed, 1635 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer35224/A 2.551 ns (at most 2.507), _197075_/Y 2.55 ns (at most 2.507)
           note: 640 listed macro pins are held to the SDC's limits in place of their own

The net met 2.507 ns on the flow's nominal extraction, and sign-off reads it at max RC. The
routed repair now judges slew against the cells' default limit less 10% (commit a79f4a3),
as it already kept 15% of each capacitance limit, and on run 91 no net reads more than
2.26 ns on the flow's extraction. The read data pins are held to the constraints' 64 fF and
met it. sdc (26 of 26), constrained (19 of 19) and exceptions (3 of 3) passed.

5. Sign-off
===========

Run 92 is ``make signoff`` on a clean clone of commit 7c28a88, which rebuilt run 91's final
DEF byte for byte. Every check that it reached passed but one: design, size, structure,
bench (19 of 19, the runs took 50 s), placement, equiv, coverage (lines 99.6%, branches
99.0%), antenna, crossings, frozen (pins, pin order and outline against release 1.1), grid,
rtl (7 of 7), drc, lvs, macros, power, parasitics, electrical (19 of 19, the 640 read data
pins held to 64 fF) and corners. Slack failed one hold path at the fast corner::

   FAIL  slack        38 of 39 items passed, 5494 s
           fail hold/func/fast_1p32V_m40C: -0.011605 ns (at least 0), u_output_fetch.u_out_buffer.u_ram_odd.address_q[1]$_DFF_P_/Q to u_output_fetch.u_out_buffer.u_ram_odd.u_macro/A_ADDR[1]; 1 of 68344 endpoints miss, by 0.01161 ns in all

The flow's extraction read that pin at +0.10 ns. Sign-off takes min RC at the fast corner,
0.88 times the nominal capacitance, and the memory's clock pin there comes 0.21 ns after
the register's through a long branch, so the path lost 0.11 ns against a repair margin of
0.05 ns. The run was stopped there, with ir, clocks, routing, sdc, constrained, exceptions,
gatesim, mutants and the later checks not run on it. Commit 64f257f raises the routed
repair's hold margin to 0.12 ns. Run 98 is that repair on run 89's routed database: 6,221
buffers more in the func fast pass (+0.7% cell area), the pin at +0.17 ns, routed hold
+0.293 and +0.126 ns in func, +0.391 and +0.126 ns in shift, setup and clocks unchanged
within 0.006 ns, no router DRC violation (final DEF md5 f792f1d7f1f2426954b2f289792ba1ad).
Run 99 is ``make signoff`` on a clean clone of commit 64f257f, which rebuilt run 98's final
DEF byte for byte, and took 2 h 42 min with at most 25.1 GB in one process::

   SIGNOFF PASS ladyfish_dnc: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: ... power_mw=156.87 period_ns=9.259 setup_slack_ns=0.33202 hold_slack_ns=0.055407 ...

Lock was not applicable there, having no lock beside the clone; ``signoff lock`` in the
working copy passed. Every project check after the command passed (scan shift of 16 chains,
reset check, clock report, floorplan checks, power breakdown, load counts).

.. table:: Sign-off of release 1.4 (run 99) against release 1.3 (run 81)

   ==============================  ======================  ======================
   Figure                          Release 1.3 (run 81)    Release 1.4 (run 99)
   ==============================  ======================  ======================
   Power at the workload           151.63 mW               156.87 mW
   Clock group                     79.68 mW                82.80 mW
   Setup / hold, func slow         +0.137 / +0.213 ns      +0.332 / +0.291 ns
   Setup / hold, func typ          +2.357 / +0.139 ns      +2.694 / +0.171 ns
   Setup / hold, func fast         +3.059 / +0.085 ns      +3.290 / +0.055 ns
   Setup / hold, shift slow        +1.882 / +0.286 ns      +1.349 / +0.403 ns
   Setup / hold, shift typ         +4.777 / +0.168 ns      +4.484 / +0.231 ns
   Setup / hold, shift fast        +6.370 / +0.092 ns      +6.195 / +0.126 ns
   Clock slew at a sink, typical   136.49 ps               133.75 ps
   Capacitance, worst at max RC    276.5 of 300 fF         270.3 of 300 fF
   IR drop VDD / VSS               0.161% / 0.107%         0.135% / 0.112%
   Cell area                       4.033 mm2               4.122 mm2
   Bench runs, time                12, 77 s                17, 47 s
   ==============================  ======================  ======================

The power rises by 5.2 mW, 3.1 mW of it in the clock group; the hold buffers of the larger
margin add 0.7% of cell area. The mutant check left survivors 12, 17, 27, 92 and 108, as in
run 96.

6. Continuous integration
=========================

Run 93, .ci/run on a clean clone of commit 7c28a88 in a file system of 3.86 GB, failed in
20 min 44 s: the bad case of the gate-copy fold wrote a 580 MB database beside the other
checks and ran out of room, and the partial database it left took the room of the
flat-to-unit proof's certificate::

   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the certificate outgrew its room

Commit 7558211 runs that bad case in one session, as the port-buffer bad case already ran,
so no database is written. Run 94 on commit 7558211 failed on the flat-to-unit proof alone,
again for lack of room: the sign-off bench folder had grown by the extra bench's builds to
276 MB. Commit 616f542 drops the final GDS in continuous integration once it is written and
found whole, since no check of make ci reads it (290 MB). Run 96 on that commit passed in 21
min 34 s with at most 3.86 GB in one process and a disk peak of 3,315 MB, 494 MB short of
full, and built run 91's final DEF byte for byte; its mutant check left survivors 12, 17,
27, 92 and 108 (integration notes, section 10). Run 100 on commit 64f257f passed in 18 min
55 s, with at most 3.64 GB in one process and a disk peak of 3,341 MB, and built run 98's
final DEF byte for byte.

Run 95 wrote release 1.4's hand-off views from run 91's layout and ``make check-handoff``
passed; run 101 did the same from run 98's. Run 97 is ``make release-1.3`` with four
threads: it built release 1.3 from commit 72719d4 in 6 min 38 s with run 76's final DEF byte
for byte.
