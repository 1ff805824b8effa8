=============================================================
Runs 10 to 12: first routed layout, full sign-off, clean-clone CI
=============================================================

Run 10 is ``make final`` at commit ad478c1 (RTL of commit f8a1576, the RTL freeze) at 8
threads: synthesis, floorplan, scan, placement, clock trees, global and detailed route,
four routed repair passes, fill and GDS, about 20 minutes. Run 11 is the full sign-off run
on that layout, ``signoff run signoff/ladyfish_dnc.toml -D build=... --record`` with the
configuration of commit 737e0c6 (2 h 31 min, alone on the machine). Run 12 is ``.ci/run`` on
a clean clone of commit 737e0c6 with an empty HOME: it passed in 34 min 38 s.

1. Layout (run 10)
==================

.. table:: Routed layout

   ========================================  =============================================
   Figure                                    Value
   ========================================  =============================================
   Standard cells (fill excluded)            204,189, 3.62 mm2; 10 memories, 2.64 mm2
   Registers, clock buffers and inverters    29,503; 212 buffers, 4,348 inverters
   Global route, final                       194 gcell edges over the adjusted capacity by
                                             259 tracks, none short of real tracks; tightest
                                             area 92% of what detailed routing can fill
   Antenna                                   58 diodes at global route, 0 violations after
   Detailed route                            0 violations (router check on 6_final: 0),
                                             0 unrouted nets
   ========================================  =============================================

Routed slack on the flow's SPEF, one corner a session (make route-slack):

.. table:: Routed slack (ns)

   =====  ======  =======  ======
   Mode   Corner  Setup    Hold
   =====  ======  =======  ======
   func   slow    +0.741   +0.219
   func   fast    +3.366   +0.098
   shift  slow    +0.925   +0.299
   shift  fast    +5.833   +0.114
   =====  ======  =======  ======

Clock report on the routed, extracted layout (make clock-report-final), slow corner:

.. table:: Clock trees

   ========  ======  ===============  =========  ==================================
   Clock     Sinks   Insertion (ns)   Skew (ns)  Memory clock pins vs. registers
   ========  ======  ===============  =========  ==================================
   core_clk  21,544  2.122            0.251      -0.107 to -0.034 ns
   vin_clk   1,649   1.149            0.055      --
   vout_clk  888     1.438            0.057      -0.056 to -0.055 ns
   mem_clk   5,093   1.629            0.100      --
   cfg_clk   339     2.143            0.038      --
   shift     29,513  2.235 (max)      0.335      all flops on cfg_clk
   ========  ======  ===============  =========  ==================================

Fanout is 8 at most on every tree; the largest clock slew at a sink is 0.159 ns.

2. Full sign-off (run 11)
=========================

::

   FAIL  structure    7 of 8 items passed
           fail pending/drivers: nothing fails under the pending row ...structure:drivers: remove the row
   FAIL  gatesim      20 of 21 items passed
           fail pending/*: nothing fails under the pending row ladyfish_dnc:gatesim: remove the row
   FAIL  crossings    17 of 19 items passed
           fail pending/reset/rst_core_n: nothing fails under the pending row ...: remove the row
           fail pending/synchroniser/*_event.src_toggle: nothing fails under the pending row ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 18 ports meet logic with no buffer or pad between: axi_arready,
                axi_rdata[12], scan_out[0], scan_out[10], scan_out[11] and 13 more
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.069917 % (at most 3), 0.839 mV
           drop/VSS 0.44275 % (at most 3), 5.31 mV
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.69393 hold_slack_ns=0.083861 power_mw=209.89 cell_area_um2=3.6193e+06
   SIGNOFF FAIL ladyfish_dnc (not signed off): 25 passed; failed: gatesim, structure, crossings, electrical

Every other check passed: lock, design, bench, size, coverage, antenna, equiv, mutants, rtl,
power, grid, placement, macros, parasitics, corners, exceptions, constrained, clocks, sdc,
goals. Three of the four failures are pending rows whose misses had been fixed before the
run (the rows were then removed, commit cb820d7); the one real miss is the port buffers,
now in signoff/pending.

Worst slack of the run, by check: setup +0.712 ns (func slow, memory read into its read
register), hold +0.084 ns (func fast, memory write data), recovery +0.694 ns (shift slow,
rst_cfg_n), output hold +0.164 ns, port skew 0.225 ns (cfg_clk in shift, limit 1.2).

Notes of the run that stay open: the kit's extra deck rules and density were not run; the
set_false_path -hold through the lockup latches (constraints/func.sdc) has no proof or
assertion in this run; the five reset inputs are timed by set_max_delay alone; the
[[timing.clock]] patterns of the limits match no clock.
