==========================
ladyfish_dnc design review
==========================

1. Result
=========

The plan was reviewed before design work by reviewers who had no part in it and worked only
from the requirements and the plan. Each finding below was shown by a concrete failing case,
and the plan was fixed before the RTL was written. A second reading of the plan added the
cases of section 2.2. Work that later changed the architecture is listed in sections 3 to 5
in the same form. The last column names the testbench run (plusarg +test=NAME), script or
run record that covers the fix.

2. Findings
===========

2.1 First review
----------------

The findings of the first review are listed in the table below.

.. table:: First review

   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | #  | Failing case                             | Severity | Fix                                      | Covered by               |
   +====+==========================================+==========+==========================================+==========================+
   | 1  | Bottom field at FRAME_ROWS = 2160. Line  | Critical | Rows of FRAME_ROWS or more clamp to      | frame_heights (4, 8 and  |
   |    | 539 needs rows 2160 and 2161, which      |          | FRAME_ROWS - 1. The last bottom line     | 20 rows, both parities)  |
   |    | never arrive, so no bottom field ever    |          | starts once row FRAME_ROWS - 1 has       |                          |
   |    | completes, at any frame height.          |          | begun, and the least input blanking is   |                          |
   |    |                                          |          | stated (specification, section 5.5).     |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 2  | rst_mem_n pulses with 9 of 16 W beats    | Critical | rst_mem_n is the link's ARESETn, and the | reset_mem                |
   |    | sent, reads outstanding and a B pending, |          | controller's port is reset with it. The  |                          |
   |    | and the DRAM controller is not reset.    |          | core and the output side treat the mem   |                          |
   |    | WLAST falls on the wrong beat and stale  |          | flush as a break.                        |                          |
   |    | responses are taken as new.              |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 3  | The monitor's vin reset also clears the  | Critical | The toggle flop is reset by rst_vin_n    | clock_stops (two vin_clk |
   |    | vin_clk toggle flop, so the toggle never |          | alone.                                   | stops)                   |
   |    | changes again and the reset is never     |          |                                          |                          |
   |    | released.                                |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 4  | The core stops at output pixel 1,000 of  | Critical | Words become visible to the mem side 16  | clock_stops, reset_core  |
   |    | a line. 13 words and a pixel stay in the |          | at a time, a cut discards the open       |                          |
   |    | write FIFO, the next field's words       |          | burst, and the packer is empty at each   |                          |
   |    | complete that burst, and every later     |          | line start.                              |                          |
   |    | burst is shifted.                        |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 5  | The clock-stop test at FRAME_ROWS of 8   | Serious  | FRAME_ROWS may be 4, VBLANK goes down to | clock_stops (prints its  |
   |    | or more needs 58,000 to 93,000 core      |          | one line, and the test stops the clocks  | core cycle count)        |
   |    | cycles, over the 50,000 allowed.         |          | in two breaks.                           |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 6  | In shift, core chain ends see cfg_clk    | Serious  | Chains start and end on cfg-tree flops   | sign-off in shift mode,  |
   |    | 2.6 to 3.7 ns late against about 1.0 ns  |          | behind lockup latches. The clock pins    | floorplan and scan       |
   |    | at the register port, which breaks the   |          | and test muxes sit together, and the     | check, scan shift        |
   |    | port-register rule.                      |          | core tree is budgeted to 2.6 ns.         | simulation               |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 7  | The standard-cell area was               | Serious  | Trial outline of 8.06 mm2 (5.0 x 2.15    | first synthesis record,  |
   |    | underestimated. A realistic 2.35 mm2     |          | mm) from Liberty areas, no quarter       | floorplan check          |
   |    | puts the 7.1 mm2 trial outline at 70%.   |          | planned above 65%, and the first         |                          |
   |    |                                          |          | synthesis's area replaces the estimate.  |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 8  | The 150 um row-store channel needs about | Serious  | Channel widened to 210 um with no Metal5 | global-route congestion  |
   |    | 423 to 527 west-east wires against 428   |          | strap in it. Hold is stated as 1.05 ns,  | of the first routed run, |
   |    | to 481 tracks, and the SRAM input hold   |          | with a delay cell on each input unless   | hold slack at both       |
   |    | is 1.05 ns, not 0.85.                    |          | the memory clock is early.               | corners                  |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 9  | The FIFO storage was counted in the mem  | Minor    | Storage is placed with its write domain. | first placement picture  |
   |    | domain, though each FIFO's storage is    |          |                                          |                          |
   |    | clocked by its write side.               |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+

2.2 Second reading
------------------

The cases of the second reading are listed in the table below.

.. table:: Second reading

   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | #  | Failing case                             | Severity | Fix                                      | Covered by               |
   +====+==========================================+==========+==========================================+==========================+
   | 10 | rst_cfg_n alone returns FB_BASE to its   | Critical | The core, mem and vout domains keep      | reset_cfg (FB_BASE away  |
   |    | reset value while video runs, so writes  |          | their own configuration copies, which    | from its reset value)    |
   |    | go to the wrong DRAM addresses and the   |          | rst_cfg_n does not touch. Nothing is     |                          |
   |    | output shows other data.                 |          | reloaded until the host writes COMMIT    |                          |
   |    |                                          |          | again (specification, section 11).       |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 11 | The flush request, asserted              | Critical | The request is a flop of the reset side  | reset_core, reset_mem    |
   |    | asynchronously by a reset synchronizer,  |          | and crosses through an ordinary two-flop |                          |
   |    | reaches a running state machine whose    |          | synchronizer (specification, section     |                          |
   |    | flops can see it on different edges.     |          | 3.2).                                    |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 12 | A vin_valid gap of 17 to 25 cycles lets  | Serious  | A word of the row being written is read  | frame_heights (vin_valid |
   |    | the window feed overtake the row being   |          | only after the row writer has written it | gaps in the last window  |
   |    | written.                                 |          | (specification, section 5.3).            | row)                     |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 13 | A core reset forgets which field is      | Serious  | The output side keeps the field record   | reset_core               |
   |    | complete, so the writer may overwrite    |          | and sends it to the core, which skips    |                          |
   |    | the field on display.                    |          | frames until it arrives after a reset.   |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 14 | After an overflow the core cannot tell   | Serious  | Each input FIFO word carries frame and   | clock_stops (core stop   |
   |    | which queued word begins the new frame.  |          | row start bits, and the core aligns on   | restarted just before    |
   |    |                                          |          | them only (specification, section 4.3).  | vin_sof)                 |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 15 | A mem reset while core_clk is stopped    | Serious  | Each flush handshake holds back only its | reset_mem (with the core |
   |    | blocks output reads, because the core    |          | own FIFO (specification, section 3.2).   | stopped)                 |
   |    | side cannot acknowledge.                 |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+

3. Changes during design
========================

The RTL work changed the plan once, in the size of the write FIFO. The change is listed in
the table below.

.. table:: Changes during design

   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | #  | Failing case                             | Severity | Fix                                      | Covered by               |
   +====+==========================================+==========+==========================================+==========================+
   | 16 | A full-rate line with a 32-word write    | Critical | Write FIFO of 64 words (192 pixels).     | workload                 |
   |    | FIFO (96 pixels). About 40 pixels in     |          | Lines take about 1,970 cycles, and up to | (field_line_cycles       |
   |    | flight in the lanes and the temporal     |          | about 2,250 with stalls on the mem side  | figure)                  |
   |    | stage, which cannot stall, leave too     |          | (specification, section 13.3).           |                          |
   |    | little room, so lines take about 2,500   |          |                                          |                          |
   |    | core cycles (up to 2,800) against the    |          |                                          |                          |
   |    | 1,920 + 480 that the row store allows,   |          |                                          |                          |
   |    | and fields are dropped.                  |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+

4. Clock structure of release 1.3
=================================

Release 1.3 replaces the clock trees of the tree builder with a structure of the project's
own (specification, section 2.2), and the gating of release 1.2 had no review of its own.
The requirements, the specification's clocking sections and the plan of the change were
given to one reviewer with no part in them, who worked the cases of the table below and
stopped at five faults. The fixes went into the specification and the flow before the layout
of release 1.3 was built. The runs named in the table are in runs/016_clock_structure.rst.

.. table:: Review of the clock structure

   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | #  | Failing case                             | Severity | Fix                                      | Covered by               |
   +====+==========================================+==========+==========================================+==========================+
   | 17 | A node placed at the corner of its       | Major    | Every node above the first level stands  | Clock walk of run 61:    |
   |    | loads' box nearest the root, for loads   |          | at the root's coordinates clamped into   | the latest core path     |
   |    | from x = 1,000 to 4,000 um, sends its    |          | its loads' box, so no path runs away     | runs west and north      |
   |    | east sinks 2,350 um out and back. At     |          | from its sink, and section 2.2 says so.  | only                     |
   |    | 0.34 ns/mm that adds 0.79 ns, and the    |          |                                          |                          |
   |    | latest core flop comes to 3.29 ns.       |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 18 | The root gate (sg13g2_slgcp_1, 4.4 ns    | Major    | The top node of each root stands beside  | Clock report and walk,   |
   |    | per pF) driving a 500 um trunk wire      |          | the root, or a buffer does, so the gate  | run 61 (root gate        |
   |    | takes 0.58 ns, not 0.22. The budget      |          | drives one sg13g2_buf_16 input. The      | 0.22 ns)                 |
   |    | covered only the core tree, while the    |          | budget is given for the core and the     |                          |
   |    | mem_clk tree sets the aim, and counted   |          | mem_clk trees, segment by segment, with  |                          |
   |    | 0.30 ns for a leaf net of 5 ps.          |          | the routed figures.                      |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 19 | A gate copy with eight flops within      | Major    | Memory clock pins are measured after     | Clock report, run 76:    |
   |    | 80 um has a 0.24 ns slew and is 0.15 ns  |          | balancing, and moved up a level or       | pins lead by 0.045 to    |
   |    | later than a copy with one. A memory's   |          | given a delay cell in three rounds. The  | 0.201 ns; slew 0.211 ns. |
   |    | registers span four first-level groups,  |          | slew failed the sign-off at the typical  | Sign-off run 81: slew    |
   |    | so its pin has a window of about 0.05 ns |          | corner (179.86 ps against 150, run 63);  | 136.49 ps, passes (run   |
   |    | to lead them all by 0 to 0.3 ns.         |          | copies now drive at most six flops       | 63 failed it)            |
   |    |                                          |          | within 60 um (8,488 gates).              |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 20 | 6,195 gate copies at 21.7 fJ a cycle     | Major    | No change to the structure: the copies   | Sign-off run 81: 8,489   |
   |    | each, enabled or not, cost about 15 mW   |          | replace the subtrees behind the gates.   | clock gates 19.52 mW,    |
   |    | that the plan did not count.             |          | The cost is stated: the tree above the   | clock group 79.68 mW     |
   |    |                                          |          | copies now runs every cycle too.         | against 14.52, total     |
   |    |                                          |          |                                          | 151.6 mW (run 63: 137.8) |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 21 | Every leaf gate's test enable is         | Major    | None in release 1.3, which keeps the RTL | Integration notes,       |
   |    | test_mode, so in capture the gates are   |          | of release 1.2. Section 2.1 no longer    | known weaknesses         |
   |    | open and a stuck enable, or a fault in   |          | claims that the enables are tested. A    |                          |
   |    | its decode, is never seen by a pattern.  |          | test enable from scan_en, or observe     |                          |
   |    |                                          |          | flops, is an RTL change left open.       |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+

5. Buffer choice and crossings of release 1.4
=============================================

Three defects of release 1.3 were found in simulation at the block's ports after its
sign-off, and one sign-off check was found eased. They are listed first in the table below.
The mended design (specification, sections 3.1, 3.4, 8.3 and 9.3) was then given, with the
specification and the interface specification, to one reviewer with no part in it, who
worked the cases of findings 26 to 29. The fixes of findings 26, 27 and 28 went into the RTL
and the specification before the layout of release 1.4 was built. The bench runs named in
the table are those of tests/notices (plusarg +test=NAME).

.. table:: Buffer choice and crossings

   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | #  | Failing case                             | Severity | Fix                                      | Covered by               |
   +====+==========================================+==========+==========================================+==========================+
   | 22 | A top field in buffer 1 waits for its    | Critical | A field waits from its end until the mem | field_pending            |
   |    | last eight write responses. The next     |          | side's done notice, which comes once all |                          |
   |    | top frame is activated and takes buffer  |          | responses are in, and a waiting buffer   |                          |
   |    | 1, since the record holds buffer 0 as    |          | is barred. With every buffer of the      |                          |
   |    | newest and displayed. The field in       |          | parity barred, the frame is skipped.     |                          |
   |    | buffer 1 then completes and is shown     |          |                                          |                          |
   |    | while the new frame overwrites it.       |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 23 | Record loads and the field complete      | Critical | The record and the done notices are      | gate_stop_record         |
   |    | notice reach the core on its gated       |          | taken on the ungated core_clk, with the  |                          |
   |    | clock. After a root gate stop the core   |          | buffer bookkeeping that follows them.    |                          |
   |    | keeps the record of before the stop for  |          |                                          |                          |
   |    | up to one output line, and a frame       |          |                                          |                          |
   |    | activated then takes the newest complete |          |                                          |                          |
   |    | and displayed buffer.                    |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 24 | rst_mem_n held low for 15 ns after one   | Major    | The source reset clears a two-flop chain | source_reset             |
   |    | field has completed. The toggle of the   |          | on the destination clock at once, and    |                          |
   |    | field complete event returns to 0, and   |          | the edge detector holds the toggle's     |                          |
   |    | FIELD_COUNT reads 2. A reset 50 to 80 ns |          | reset value until that chain has         |                          |
   |    | after the last response of a field also  |          | released. The held word has no reset.    |                          |
   |    | delivers a cleared word to the output    |          | Every event and bus crossing has the     |                          |
   |    | side, which records top buffer 0.        |          | same structure.                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 25 | The sign-off configuration lists the     | Major    | Both modes' constraints set 64 fF on the | Sign-off electrical      |
   |    | memories' A_DOUT pins as macro pins held |          | A_DOUT pins, which the macro-pin entry   | check, run 92            |
   |    | to the constraints' limit, but neither   |          | holds them to, and the routed repair     |                          |
   |    | mode sets one, so their 64 fF read data  |          | keeps its 15% margin on them.            |                          |
   |    | limit is checked nowhere at sign-off.    |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 26 | The done notice reaches the core about   | Critical | A complete field stays barred until the  | Reasoning on the RTL;    |
   |    | 30 ns after the last response, and the   |          | record shows it as newest complete, or   | no bench run places a    |
   |    | record that shows the field complete     |          | until the next done notice, a whole      | frame start in that      |
   |    | 80 to 95 ns after it. A frame activated  |          | field later.                             | window                   |
   |    | between the two takes the buffer that    |          |                                          |                          |
   |    | the output has just marked newest.       |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 27 | A short rst_core_n while a field waits   | Critical | The mem side makes an ended field that   | core_reset_waiting,      |
   |    | 3 us for its last response. The core     |          | is not done incomplete when it sees the  | core_reset_complete      |
   |    | forgets the waiting field and gives the  |          | core's flush request. After a core       |                          |
   |    | next frame its buffer. The field then    |          | reset, frames are taken only from a      |                          |
   |    | completes before the new field's first   |          | record load that arrives 31 or more      |                          |
   |    | burst and is shown while it is           |          | core_clk cycles after the write FIFOs'   |                          |
   |    | overwritten.                             |          | flush handshake, which shows every field |                          |
   |    |                                          |          | that completed before the request.       |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 28 | rst_core_n during the last burst of a    | Major    | As finding 27: the field is made         | core_reset_waiting       |
   |    | field whose field end the mem side has   |          | incomplete, and no complete notice is    |                          |
   |    | taken. The burst's remaining beats carry |          | sent while the request is seen.          |                          |
   |    | stale data, every response is OKAY, and  |          |                                          |                          |
   |    | the field completes with wrong pixels.   |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
   | 29 | The interface specification's row for    | Minor    | The row says that each receiver that has | Text only                |
   |    | rst_mem_n after the last response said   |          | not taken the notice loses it, with each |                          |
   |    | that only one receiver could lose its    |          | receiver's window.                       |                          |
   |    | notice, but the windows of 68 and 200 ns |          |                                          |                          |
   |    | let both the output side and FIELD_COUNT |          |                                          |                          |
   |    | lose it.                                 |          |                                          |                          |
   +----+------------------------------------------+----------+------------------------------------------+--------------------------+
