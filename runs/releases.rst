========
Releases
========

Each release of ladyfish_dnc is one commit of this repository, which holds no tag. The
releases are listed in the table below with the runs that signed them off.

.. table:: Releases

   =======  =======  ============================================  ==============  ==========
   Release  Commit   Change                                        Sign-off run    Power (mW)
   =======  =======  ============================================  ==============  ==========
   1.0      adca6fe  first full build                              26, 28          --
   1.1      b0323d1  input flush ECO on release 1.0's layout        33              190.2
   1.2      3b60217  leaf clock gates, spare cells (new build)      37, 45          86.0
   1.3      72719d4  clock structure of the project's own (new      81              151.6
                     layout of release 1.2's RTL)
   1.4      64f257f  buffer choice and crossing repairs (new        99              156.9
                     build)
   1.5      0548446  buffer choice after a core reset (new build)   106             153.1
   =======  =======  ============================================  ==============  ==========

1. Building an earlier release
==============================

Each release builds from its own commit. ``make release-1.5`` (or ``release-1.4``,
``release-1.3``, ``release-1.2``, ``release-1.1``, ``release-1.0``) checks the commit out of
the repository's history into build/releases/1.5 (1.4, 1.3, 1.2, 1.1, 1.0) and runs that
tree's own ``make final`` there (``make final eco-final`` for release 1.1, whose layout is
release 1.0's with the ECO). ``make signoff-1.5`` and ``make handoff-1.5`` (and the same for
each earlier release) run its sign-off and hand-off views the same way. ``make signoff``
builds release 1.1 so, for the frozen check of the outline, pins and pin order.

Run 64 is ``make release-1.2`` with four threads in the working copy: it checked release 1.2
out of the history and built it in 8 min 58 s, and its final DEF came out byte for byte as
that of runs 39 and 46. In the working copy at commit 82cd7c6, ``make release-1.1`` built
release 1.1 in 10 min 33 s with run 33's final DEF. ``make signoff-1.1`` and
``make signoff-1.2`` were not run again after runs 33 and 45, nor ``make signoff-1.3``
after run 81, which is ``make signoff`` on a clean clone of that commit.

2. Release 1.5
==============

Release 1.5 mends the buffer choice after a core reset (specification, section 8.3). After
rst_core_n the core takes frames only from a field record that arrives 31 or more core_clk
cycles after its write FIFOs have ended their flush handshake, by when the record shows
every field that completed before the reset. It is a new build: rtl/ changed in place, the
locked bench passes on it unchanged, and the bench run core_reset_complete (tests/notices)
fails on release 1.4 and passes on it. The outline, the pins and the clock structure are
release 1.4's. The clock structure's third level may take more than four loads where that
saves a level, and the routed repair keeps 0.5 ns of setup slack in shift at the slow
corner.

Its figures come from run 106, ``make signoff`` on a clean clone of commit 0548446: SIGNOFF
PASS, 29 checks passed, 153.1 mW at the workload (clock group 81.02 mW), setup +0.312 ns
and hold +0.110 ns, clock slew 132 ps at the typical corner. Its clock report meets every
limit (core_clk 2.512 ns, every flop in shift 2.572 ns with a spread of 0.402 ns). The
record is runs/018_core_reset_record.rst. Run 109 is ``make release-1.5`` with eight threads
in the working copy: it built release 1.5 from commit 0548446 in 5 min 17 s with run 105's
final DEF byte for byte.

3. Release 1.4
==============

Release 1.4 mends three defects of release 1.3's RTL and one eased sign-off check (design
review, section 5). The buffer choice bars a field that waits for its write responses and a
complete field that the record does not show yet, and a frame whose parity has every buffer
barred is skipped. The core takes the field record and the done notices on the ungated
core_clk, so a root gate stop loses none of them. Every event and bus crossing ignores a
source reset of any length. The mem side makes a field that waits across a core reset
incomplete. The memories' read data pins are held to 64 fF in both modes' constraints. It
is a new build: rtl/ changed in place, the locked bench passes on it unchanged, and five
bench runs at the ports (tests/notices) fail on release 1.3 and pass on it. The outline,
the pins and the clock structure are release 1.3's. Balancing now estimates the clock wires
on their routing layers, and the routed repair keeps a slew margin.

Run 92, ``make signoff`` on a clean clone of commit 7c28a88, passed every check that it
reached but one hold path at the fast corner (-0.012 ns at a memory address pin), which
commit 64f257f mends in the routed repair (run 98). Its figures come from run 99, ``make
signoff`` on a clean clone of commit 64f257f: SIGNOFF PASS, 29 checks passed, 156.9 mW at
the workload (clock group 82.80 mW), setup +0.332 ns and hold +0.055 ns, clock slew 133.75
ps at the typical corner. Its clock report meets every limit (core_clk 2.434 ns, every flop
in shift 2.494 ns with a spread of 0.391 ns). The record is
runs/017_buffer_choice_and_crossings.rst.

4. Release 1.3
==============

Release 1.3 is a new layout of release 1.2's RTL: the flow builds the clock trees itself
(specification, section 2.2). Each leaf gate is copied by placement to the flops it
clocks, six at most within 60 um (284 gates become 8,488), ungated flops get leaf buffers,
levels of at most eight loads on sg13g2_buf_16 stand from the root's side, the nets above
the leaves are routed on Metal3 to Metal5, and every branch is padded with sg13g2_buf_2
chains to one window, so that every flop meets its insertion limit in func and, through the
test muxes, in shift. Before its layout was built, the plan was reviewed (design review,
section 4). The routed ECO stage puts a buffer back between a port and its logic where the
timing repair after the tree has merged them (commit 3903add). Commit 72719d4 adds a switch
to that step which only its bad case sets; runs 76 and 80 built the same final DEF from the
two commits.

Its figures come from run 81, ``make signoff`` on a clean clone of commit 72719d4: SIGNOFF
PASS, 30 checks passed, 151.6 mW at the workload (clock group 79.68 mW against release 1.2's
14.52), setup +0.137 ns and hold +0.085 ns, clock slew 136.49 ps at the typical corner. Its
clock report meets every insertion and skew limit in both modes (core_clk 2.586 ns, every
flop in shift 2.636 ns with a spread of 0.452 ns). Run 84 is ``make release-1.3`` with four
threads in the working copy: it checked commit 72719d4 out of the history and built it in
7 min 58 s, with run 76's final DEF byte for byte. The record is
runs/016_clock_structure.rst.

5. Release 1.2
==============

Release 1.2 recovers power at the workload by clock gating. Release 1.1 clocked every flop
on every cycle, and 116 of its 190.2 mW went into flops, nearly all of it at their clock
pins. Release 1.2 puts 284 leaf clock gates (the clock_gate wrapper of the kit's
latch-based gate) in front of register groups that load only on field lines, on valid
data or on a write (specification, section 2.1). 26,501 of the 29,574 flops sit behind a
gate. The window feed's clamp select, which drove release 1.1's worst setup path, is copied
for each row. The layout carries 2,575 spare cells in 122 tiles of the L (integration
notes, section 8). The function, the outline, the pins, their order and their layers are
release 1.1's.

Its figures come from run 37, ``make signoff`` on commit 3b60217, and run 45 on a clean
clone of commit 2b74ac5 gave the same figures and final DEF: SIGNOFF PASS, 86.0 mW at the
workload, setup +0.070 ns and hold +0.073 ns at sign-off. Its own clock report missed the
insertion limits (core_clk 3.123 ns, cfg_clk and all flops in shift 3.548 ns), which release
1.3 closes. The run records are runs/014_clock_gating.rst and
runs/015_ci_disk_and_clock_trials.rst.

6. Releases 1.0 and 1.1
=======================

Release 1.0 is the first full build at the fixed outline (runs/008 to 011). Release 1.1 is
an ECO on release 1.0's layout that fixes the input flush, made from patches in eco/ on
release 1.0's RTL (runs/013_flush_eco.rst); its fix is now part of rtl/ and tb/.
