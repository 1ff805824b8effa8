================================================================
Runs 102 to 109: release 1.5, the record wait after a core reset
================================================================

Release 1.4's RTL let a frame take the buffer of a field that had just completed when
rst_core_n came shortly after that field's last write response. The core reset cleared
field control's lists of waiting and completing fields and lost the done notice that was
crossing, and after the reset the core took frames from the first record that arrived.
That record could have left the output side before the output side took the field's
complete notice, so it did not bar the buffer. At the ports, with rst_core_n 10 to 22 ns
after the last response, an output line start about 60 ns after it and the next vin_sof 45
to 55 ns after the line start, the next top frame was written into buffer 1 while the next
top output field showed buffer 1 (frames 2 and 3 mixed).

Release 1.5 is a new build: rtl/ changes in place, and the locked bench passes on it
unchanged.

1. Fix
======

After a core reset, field control now takes frames only from a record load that arrives 31
or more core_clk cycles after both write FIFOs have ended their flush handshake (commit
8667a44, specification section 8.3). The mem side has seen the core's flush request before
the handshake ends, and from then on it completes no field written before the reset. A load
that arrives 31 cycles later left the output side at least 25 core_clk cycles (231 ns) after
that, while a complete notice sent before the request is in the record within six vout_clk
edges (81 ns). The rule rests on these delays, not on ordering, and holds for a vout_clk of
26 MHz or more (integration notes, section 10). The interval before the first accepted
frame grows by the handshake and 31 cycles, about 0.4 us with mem_clk running.

A first version took the second record load after the handshake. It failed two runs of the
project's bench (status_events and core_reset_waiting), because the second load comes only
at the next output line, and the frames that these runs send soon after a reset were
skipped. A count that starts at the reset release rather than at the end of the handshake
passes cases a to c below and fails case d, in which mem_clk is stopped across the reset.

2. Bench run core_reset_complete
================================

The new run of tests/notices, written from the specification, has four cases. Cases a to c
place rst_core_n 10, 15 and 22 ns after the last response of a top field, an output line
start 62, 58 and 66 ns after it and the next vin_sof 53, 47 and 45 ns after the line start,
each at a set core_clk phase. Case d takes the last response on the last mem_clk edge before
a 1.18 us mem_clk stop, inside which the core is reset for 10 ns, a record arrives 54 core
cycles after the release and the next frame starts. Each case fails when it misses its
planned timing by more than 1 ns. Release 1.4 fails every case
(``make notice-bench-fails``)::

   notice_tb: core_reset_complete FAIL: case a: field of frame 3 in buffer 1, which holds the complete field of frame 2, expected buffer 2 or none
   notice_tb: core_reset_complete FAIL: case a: top output field at 357.25 us shows buffer 1 with words of frames 2 and 3, expected buffer 1 with words of frame 2 only

The present RTL skips frame 3 in every case, counts field 2 and shows it as written. The
path in which frame 3 takes buffer 2 is never run. A sweep of 135 timings of cases a to c in
a copy of the bench that is not kept (reset 10, 15 and 22 ns, line start 54 to 70 ns,
vin_sof 45, 53 and 61 ns, three phases) passed on the present RTL. On release 1.4, a sweep
of 45 showed a wrong choice at a vin_sof 45 to 47 ns after the line start at every phase, at
53 ns at some phases and at 61 ns never. Run 102 (``make bench`` on commit 8667a44's RTL)
passed the locked bench and the five earlier runs at the ports; its mutant check caught 90%
of both draws and left survivors 12, 17, 27, 92 and 108, as in release 1.4.

3. Layouts
==========

Run 103 is ``make final`` on the mended RTL. Its clock report missed three limits: core_clk
2.668 ns against the 2.6 ns held in func, and in shift every flop 2.728 ns and vin_clk
2.711 ns against 2.7. The core's gated root had 1,036 first-level nodes, four more than
levels of four, four, eight and eight loads join under one node, so its tree grew a sixth
level of sg13g2_buf_16, and balancing raised every root with it (aim 2.767 ns, release 1.4
2.709). Commit 8727ef6 lets the third level take more than four loads, up to eight, only
where that saves a whole level. In run 104 the core's gated tree has five levels again and
the aim is 2.617 ns. The other roots are unchanged.

Run 104 met every clock limit, but routed setup in shift at the slow corner was +0.110 ns
on a reset path from rst_cfg_n (recovery at g_lane[1].u_lane.u_weights.g_tap[6], 8.90 ns of
buffer chains against a 9.26 ns bound), where release 1.4 had +1.551 ns. Sign-off's
derating and max RC could take that. Commit 0548446 makes the routed repair keep 0.5 ns of
setup slack at the slow corner of shift. Run 105 ends there at +0.582 ns, with func and the
fast corners unchanged.

.. table:: Routed layouts of release 1.5 against release 1.4's run 98

   ==========================================  ================  ================  ================
   Figure                                      Run 98 (1.4)      Run 103           Run 105
   ==========================================  ================  ================  ================
   Balancing aim (late, estimate)              2.709 ns          2.767 ns          2.617 ns
   core_clk insertion / skew, func             2.434 / 0.358     2.668 / 0.419     2.512 / 0.381
   vin, vout, mem, cfg insertion, func         2.402, 2.400,     2.651, 2.598,     2.470, 2.481,
                                               2.410, 2.392      2.595, 2.616      2.473, 2.471
   Every flop in shift / spread                2.494 / 0.391     2.728 / 0.419     2.572 / 0.402
   Memory clock pins vs. their registers       -0.173 to         -0.193 to         -0.183 to
                                               -0.038            -0.046            -0.075
   Routed setup / hold, func slow              +0.409 / +0.293   +0.404 / +0.325   +0.442 / +0.276
   Routed setup / hold, func fast              +3.299 / +0.126   +3.320 / +0.123   +3.329 / +0.121
   Routed setup / hold, shift slow             +1.551 / +0.391   +0.491 / +0.366   +0.582 / +0.375
   Routed setup / hold, shift fast             +6.127 / +0.126   +5.667 / +0.123   +5.660 / +0.121
   Global route overflow (tracks / edges)      6,051 / 2,153     2,407 / 1,316     2,041 / 1,169
   Router DRC violations                       0                 0                 0
   ==========================================  ================  ================  ================

Run 104's routed figures are run 105's but for shift slow setup (+0.110 ns). The global
route's overflow fell from 6,051 tracks to 2,041, none of it on an edge short of real
tracks. Its cause was not looked for, in either direction. Run 105's final DEF has md5
9df661b3f83500f34fa80740e55211d1.

4. Sign-off
===========

Run 106 is ``make signoff`` on a clean clone of commit 0548446, which rebuilt run 105's
final DEF byte for byte, and took 3 h 9 min with at most 25.4 GB in one process::

   SIGNOFF PASS ladyfish_dnc: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: ... power_mw=153.12 period_ns=9.259 setup_slack_ns=0.31154 hold_slack_ns=0.11003 ...

Lock was not applicable there, having no lock beside the clone; the sign-off command's lock
check in the working copy passed (3 of 3). Every project check after the command passed
(scan shift of 16 chains, reset check, clock report, floorplan checks, power breakdown,
load counts). The bench check ran the locked bench's twelve runs (50 s); the six runs at
the ports, core_reset_complete among them, ran and passed in the coverage and mutant
checks. The recovery path from rst_cfg_n in shift read +0.326 ns at sign-off against
+0.582 ns on the flow's extraction, so run 104's +0.110 ns would have failed it::

   recovery/shift/slow_1p08V_125C pass 0.32598 ns (at least 0), rst_cfg_n to g_lane[1].u_lane.u_weights.g_tap[6].u_exponent.carry_q[1]$_DFF_PP0_/RESET_B

.. table:: Sign-off of release 1.5 (run 106) against release 1.4 (run 99)

   ==============================  ======================  ======================
   Figure                          Release 1.4 (run 99)    Release 1.5 (run 106)
   ==============================  ======================  ======================
   Power at the workload           156.87 mW               153.12 mW
   Clock group                     82.80 mW                81.02 mW
   Setup / hold, func slow         +0.332 / +0.291 ns      +0.312 / +0.294 ns
   Setup / hold, func typ          +2.694 / +0.171 ns      +2.771 / +0.195 ns
   Setup / hold, func fast         +3.290 / +0.055 ns      +3.351 / +0.110 ns
   Setup / hold, shift slow        +1.349 / +0.403 ns      +0.326 / +0.368 ns
   Setup / hold, shift typ         +4.484 / +0.231 ns      +3.823 / +0.212 ns
   Setup / hold, shift fast        +6.195 / +0.126 ns      +5.716 / +0.110 ns
   Clock slew at a sink, typical   133.75 ps               132 ps
   Capacitance, worst at max RC    270.3 of 300 fF         275.5 of 300 fF
   IR drop VDD / VSS               0.135% / 0.112%         0.288% / 0.215%
   Cell area                       4.122 mm2               4.110 mm2
   ==============================  ======================  ======================

The static drop doubled on both rails, to 3.46 mV at a cell near (2294, 888) um, at the
field control region's south edge; it stays far under the 3% limit, and its cause was not
looked for. The mutant check left survivors 12, 17, 27, 92 and 108, as in release 1.4.

5. Continuous integration and views
===================================

Run 107, .ci/run on a clean clone of commit 0548446 with an empty HOME in a file system of
3.86 GB, passed in 21 min 12 s beside the sign-off run, with at most 3.85 GB in one process
and a disk peak of 3,265 MB (read every 20 s), and built run 105's final DEF byte for byte.
Run 108 wrote release 1.5's hand-off views from run 105's layout, and ``make check-handoff``
passed (2 min). Run 109 is ``make release-1.5`` with eight threads: it built release 1.5
from commit 0548446 in 5 min 17 s with run 105's final DEF byte for byte.

Run 110 is .ci/run on a clean clone of commit f895cd6, which changes documents only: it
passed alone in 16 min 33 s, with at most 3.93 GB in one process and a disk peak of 3,310 MB
(read every 10 s), and built run 105's final DEF byte for byte.
