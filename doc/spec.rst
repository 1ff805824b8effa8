===========================
ladyfish_dnc specification
===========================

1. Design
=========

ladyfish_dnc converts 2160p59.94 4:2:2 10-bit video into 1080i59.94 4:2:2 10-bit video.
Input arrives eight pixels a cycle on vin_clk. The chroma of each input row is halved
horizontally by a fixed half-band filter, and the result is written into a six-row store.
Two steered-filter lanes read a 4 x 4 window from the store. Each lane makes one output
pixel every two core_clk cycles, on the field lines of the current frame only. A temporal
stage blends each output line with the previous field, read back from DRAM, and the result
is written to DRAM as a field. The output side reads the newest complete field from DRAM
and plays it out on vout_clk as an interlaced raster.

The block is one flat level on IHP SG13G2 with ten 1024 x 64 single-port SRAMs.
The parameter LANES (1 or 2, default 2) sets the number of filter lanes. With one lane the
input is limited to 2160p30. The ports, their timing and the registers are specified in the
ladyfish_dnc interface specification.

1.1 Frames, fields and lines
----------------------------

Frame k of the input becomes field k of the output. Its parity is p = k mod 2, where k counts
the frames that the core has seen start since its last reset (section 8.2). Parity 0 is the
top field and parity 1 the bottom field. FRAME_ROWS (a multiple of 4, from 4 to 2160) is the
number of rows in an input frame, so a field has L = FRAME_ROWS / 4 lines. An input row has
3,840 pixels, and an output line 1,920.

Field line n of a field of parity p is made from the four input rows

::

   R(j) = min(4n + 2p + j, FRAME_ROWS - 1),   j = 0 .. 3.

The clamp applies only to the last line of a bottom field, whose window is rows
FRAME_ROWS - 2, FRAME_ROWS - 1, FRAME_ROWS - 1 and FRAME_ROWS - 1.

Output pixel x (0 .. 1919) lies at input column 2x + 0.5. It carries luma Y and one chroma
sample, Cb for even x and Cr for odd x, both from chroma sample m = x >> 1 of the half-band
output. With LANES = 2, lane 0 makes the even pixels and lane 1 the odd pixels.

1.2 Pixel formats
-----------------

Samples are 10-bit unsigned. An input pixel in vin_data is {C[9:0], Y[9:0]}, pixel i at
bits 20i + 19 .. 20i (i = 0 .. 7, leftmost pixel first). C is Cb on even and Cr on odd pixels.
Output pixels on vout_data and in DRAM use the same {C, Y} layout. The blank level is
Y = 64 and C = 512.

1.3 Throughput
--------------

At 2160p59.94 an input row lasts 800.8 core_clk cycles, so the four rows of a field line
give 3,203 cycles. With LANES = 2 the lanes together make one output pixel a cycle, and a
line takes 1,920 cycles. With LANES = 1 a line takes 3,840 cycles, which fits the 6,406
cycles of a field line at 2160p30. The remaining cycles of a line are the margin that the
row store gives for stalls (section 13.1).

2. Clocks and modes
===================

All five clocks are mutually asynchronous. Their rates and stop conditions are listed in
the table below.

.. table:: Clocks

   ========  ==================  ===========  ======================  ======
   Clock     Frequency           Period (ns)  Stops                   Domain
   ========  ==================  ===========  ======================  ======
   core_clk  108 MHz             9.259        at its root gate        core
   vin_clk   74.25 / 74.176 MHz  13.468       on loss of signal       vin
   vout_clk  74.25 / 74.176 MHz  13.468       never                   vout
   mem_clk   100 MHz             10.000       during recalibration    mem
   cfg_clk   25 MHz              40.000       never                   cfg
   ========  ==================  ===========  ======================  ======

There are two modes. In func every clock runs at its own rate, with test_mode = 0 and
scan_en = 0. In shift, test_mode = 1 and scan_en = 1. Every domain root then selects cfg_clk
through its test clock mux, the core root gate is held open, the reset synchronizers pass
rst_cfg_n, every SRAM is disabled, and all flops shift at 40 ns through 16 scan chains.

2.1 Clock gates
---------------

Release 1.1 clocked every flop on every cycle of its domain, and at the workload 116 of its
190 mW went into flops, nearly all of it at their clock pins (3.3 uW a flop for a FIFO entry
that never changes). A leaf clock gate (the wrapper clock_gate, a latch-based gate with test
enable) therefore stops each register group in the cycles in which it does not load. Every
gate is enabled by a flop of its own domain, or by a shallow decode of flops (an entry number
compared with a pointer, an OR of valid bits), never by an input port or by arithmetic, so the
enable settles early in the cycle. The enables reset to known values.

The test enable of every leaf gate is test_mode, as for the core root gate (section 3.4).
In shift every gate is therefore open and every flop shifts. In capture with test_mode = 1
the gates are open as well, so a fault on a gate's enable, or in the logic that decodes it
alone, is not seen by the scan patterns.

The groups are listed in the table below, with the share of cycles in which the group loads
in the workload of release 1.1 and the power of its flops there. The expected saving is the
flops' power in the cycles without a load, less the gates' own, and does not count the clock
tree buffers that stop with the gates.

.. table:: Gated register groups

   ============================  ==============================================  =======  ========  ==========
   Group                         Enable                                          Loads    Flops mW  Saving mW
   ============================  ==============================================  =======  ========  ==========
   FIFO storage, one per entry   write accepted and write pointer at the entry   0.2-34%  30.7      28
   Lane input window, holds      the lane's valid bit of that stage              13%      15.7      13
   Lane tensor, steering,        the valid bit of each stage                     25-30%   26.5      18
   weights, normalize, filter
   Window feed words, lane_in    pop or arriving read data, issue                12-13%   9.0       7
   Temporal stage                shift, queue push, match and blend valid bits   10-30%   11.3      7
   Field writer, AXI stage       word ready, command and burst loads             25%      3.2       1
   Memory input registers        request (the macro ignores them otherwise)      8-41%    3.9       2
   Memory read registers         the cycle after a macro read                    3-8%     1.4       1
   Configuration copies          load of the committed set                       0.01%    1.0       1
   Video input, half-band        registered input valid                          39-95%   3.5       0.5
   ============================  ==============================================  =======  ========  ==========

The groups take 284 leaf gates (196 on core_clk, 11 on vin_clk, 11 on vout_clk and 66 on
mem_clk, none on cfg_clk), and 26,501 of the design's 29,574 flops sit behind them.

Most gates replace a hold: their enable is true in every cycle in which the group could
change before, so the gated register equals the ungated one cycle by cycle. Where a stage of
a lane or of the temporal stage ran free and its result was used only under a valid bit, the
gate stops the loads whose values were never used. Those registers are listed in the run
record of release 1.2 with the bench runs that cover them.

Together the gates are expected to save about 78 mW of flop power at the workload, and some
of the clock tree's 39 mW. The workload spends 30% of its core cycles on field lines, and
2160p59.94 spends 56.5%, so at the real format the lanes, the window feed and the temporal
stage load nearly twice as often and the saving there is smaller.

2.2 Clock structure
-------------------

The five clock pins lie on the south edge of the south-west quarter, between x = 2,115 and
2,235 um. Each functional clock passes its test clock mux (sg13g2_mux2_2) beside its pin,
and core_clk then passes the core root gate beside the mux. cfg_clk drives the four muxes'
test inputs from its pin and its own flops through a tree of its own, so its flops are not
timed through any mux in func. From every root (the cfg_clk pin, the four mux outputs and
the root gate's output) the flow's own script builds a tree before the tree stage, in levels
of equal depth within the root:

1. Every leaf clock gate of the RTL is copied by placement into gates that each drive at
   most six of its flops within 60 um (half perimeter), so that the clock slew at those
   flops stays within 150 ps at the typical corner. A copy has the same clock, enable
   and test enable as the gate of the RTL and stands at the centre of its flops, so no
   subtree follows a gate. The gate of the RTL keeps the first group and its name.
2. Flops and latches outside every leaf gate get leaf buffers (sg13g2_buf_4) within the same
   limits.
3. Leaf gates, leaf buffers and memory clock pins are grouped by placement into groups of at
   most eight within 200 um, each driven by an sg13g2_buf_16 at its centre. At the second and
   third levels, whose loads lie far apart, a node drives at most four loads, and above them
   eight. Every node above the first level stands at the point of its loads' box nearest the
   root (the root's coordinates clamped into the box), so that the path from the root to
   each sink is never longer than the Manhattan distance between them plus the repeater
   detours of step 4.
4. The root drives the top node where that stands beside it, and otherwise an
   sg13g2_buf_16 beside the root, which drives the trunk to the top node. A wire longer
   than 500 um between two cells of the structure gets sg13g2_buf_16 repeaters at even
   spacing along an L-shaped path that keeps clear of the memories and the notch.

Global routing keeps every clock net above the leaves on Metal3 to Metal5, where a wire has
under half the resistance that it has on Metal2. Metal5 crosses the SRAM strips of the
south-east quarter, whose obstructions cover Metal1 to Metal4, and Metal4 runs north into
both arms of the L. The nets carry no non-default rule: one of twice the width and spacing
on the 400 longest nets took enough tracks from the row store's channel to raise the
global route's overflow from 356 to 1,845 tracks at the tree stage, and made the trees
later there.

The trees that the structure gives the placement of release 1.2 are listed in the table
below (routed layout of run 69).

.. table:: Clock trees by root

   ===============  =========  ============  =============  ======  ============================
   Root             Flops and  Leaf gates    First-level    Levels  Farthest sink from the clock
                    latches    (RTL, all)    loads                  pin (um, Manhattan)
   ===============  =========  ============  =============  ======  ============================
   cfg_clk pin      339        0             95             4       3,744
   core_clk mux     22         0             7              2       1,610
   core root gate   21,618     196, 6,180    6,649          5       4,006
   vin_clk mux      1,649      11, 643       699            4       2,674
   vout_clk mux     891        11, 145       299            4       4,444
   mem_clk mux      5,093      66, 1,520     1,790          5       4,904
   ===============  =========  ============  =============  ======  ============================

Because the roots differ in depth and reach, the trees are balanced once they are built.
The latest flop of the whole block, on the placement's wire estimate, sets the aim. From
each root down, level by level, a node whose latest flop comes more than 0.1 ns early gets a
chain of sg13g2_buf_2 cells at its input for 85% of the difference. Buffers, unlike delay
cells, keep the same share of the tree's delay at every corner. Every flop of the block
therefore lies within one window in func and in shift, where every tree hangs from cfg_clk
through the muxes. The memory clock pins hang at the first level, beside the leaf gates of
their registers, so they lead their registers by about one leaf stage. A pin that leads by
less than 0.05 ns after balancing moves up one level, and one that leads by more than
0.3 ns gets a delay cell.

The insertion budget at the slow corner is given in the table below, with the late arrival
at the latest flop of the core tree and of the mem_clk tree, which reaches the farthest, on
the routed layout of release 1.3 (run 69). The trunk and levels are what the distance costs, and the
chains are what balancing adds to reach the aim, which is the latest flop of the block
before balancing. The latest core flop is a near one whose chains overshot the aim.

.. table:: Insertion budget, slow corner, late arrival

   ============================  ==========  =======================  =======================
   Segment                       Plan (ns)   Latest core flop (ns)    Latest mem_clk flop (ns)
   ============================  ==========  =======================  =======================
   Pin and test clock mux        0.20        0.18                     0.21
   Core root gate                0.25        0.22                     --
   Trunk and upper levels        1.40        0.66                     1.02
   Balancing chains              --          1.26                     1.11
   First level                   0.15        0.14                     0.14
   Leaf gate copy to its flops   0.30        0.25                     0.17
   Total                         2.30        2.72                     2.64
   ============================  ==========  =======================  =======================

The plan leaves 0.4 ns to the 2.7 ns limit of shift, where cfg_clk's path to the mux takes
the place of the functional clock's, and 0.7 ns to core_clk's 3.0 ns in func. The aim of
balancing lies above the plan by what the placement estimate adds to the latest branch
(about 0.1 ns against the routed layout) and by the levels that the farthest root needs.
The clock report judges the insertion midway between the early and the late arrival, which
is 0.13 ns under the late arrival at these flops (2.586 ns at the latest core flop).

The core reset is released by eight copies of a third register stage (section 3.1), which
placement puts beside their units. Each copy drives its unit's reset tree, which timing
repair buffers. Since every core flop lies within the clock window, the skew between a reset
copy and the registers that it releases stays within 0.6 ns, and recovery and removal are
timed at both corners like any other path.

3. Resets and clock stop
========================

3.1 Reset of each domain
------------------------

Each domain has an active-low reset port: rst_core_n, rst_vin_n, rst_vout_n, rst_mem_n and
rst_cfg_n. A reset asserts asynchronously and is released by a two-stage synchronizer in
its own domain, so every flop of the domain leaves reset on the same clock edge. The core
reset drives eight unit reset trees from eight copies of a third register stage behind its
one synchronizer, so it is released one core_clk cycle later than the others. No port
accepts a transfer while the logic behind it is in reset. Resets may be asserted and
released in any order, and the effect of each one alone is given in the table below.
A reset of any length has the same effect, with or without a running clock.

.. table:: What a reset of one domain alone does

   ==========  ===================================================================================
   Reset       Effect
   ==========  ===================================================================================
   rst_vin_n   The input is dropped until the first vin_sof after release. The input FIFO flush
               cuts the active field and drops a frame that waits to start, also in the cycle
               in which the frame would be activated (section 8.2).
   rst_core_n  The field in progress is cut, including the open write burst. A burst that the
               mem side has already started is completed with stale data (section 9.3). The
               frame parity restarts at 0, and frames are skipped until the record load of
               section 8.3 arrives, which needs core_clk to pass the root gate after the
               release. The output keeps repeating its last complete fields. Section 8.3 also
               gives which field that waits for its write responses still completes.
   rst_mem_n   This is also the AXI link's ARESETn, and the DRAM controller's port must be
               reset with it. Outstanding bursts are abandoned. The core and the output side
               treat the mem flush as a break. The field in progress is cut, and lines that the
               output could not fetch are sent at blank level. DRAM contents are kept, so the
               output returns to the last complete field once fetches resume.
   rst_vout_n  The raster waits at its start until the vout copy has been reloaded, and then
               restarts at the first line of a top field (section 11). The record of complete
               and displayed fields is lost, so the output sends blank level until a new field
               completes.
   rst_cfg_n   Registers return to their reset values and the register port is idle. The
               configuration copies in the core, mem and vout domains are kept, so video
               continues unchanged. No copy is reloaded until the host has written the
               registers again and written COMMIT.
   ==========  ===================================================================================

Events and held buses that cross from one domain to another (the status events, the field
complete and done notices and the field record) are sent as a toggle, and a held bus with
it. The receiving side also synchronizes the sending side's reset with a two-stage chain
that the sending reset clears at once. From the assertion until three of its own clock
edges after the sending side has left reset, the receiving side holds its edge detector at
the toggle's reset value. A reset of the sending side therefore never counts as an event
and never delivers a word, however short it is. A notice that is still crossing when its
sending side is reset is lost. The held word has no reset, so a capture that has begun
takes the word that was loaded.

3.2 FIFO flush handshake
------------------------

Every asynchronous FIFO and command channel has a flush handshake between its two sides.
Each side has a flush request flop, set asynchronously by that side's reset and cleared
when the other side's acknowledge has been seen. The request crosses to the other side
through an ordinary two-flop synchronizer, never through a reset synchronizer, so it
changes only at the receiving side's clock edge and all logic there sees it in the same
cycle.

A side that sees the other side's request completes only the transfers it has already
committed (a write burst whose address has been issued, for example), returns its
pointers to zero and raises its acknowledge. It lowers the acknowledge when the request
falls. A side that was reset clears its request once it sees the acknowledge, and starts
only after the acknowledge has fallen again. Each handshake holds back only its own FIFO.
Output reads therefore restart after a mem reset even while the core side of the write
FIFO cannot acknowledge because core_clk is stopped.

3.3 Input clock monitor
-----------------------

A toggle flop in the vin domain changes state on every vin_clk edge. It is reset by
rst_vin_n alone, never by the monitor, so that it can show the clock's return. The monitor
counts ungated core_clk cycles since the synchronized toggle last changed, and asserts the
vin domain's reset after 32 cycles without a change (the requirement allows 216). Once the
toggle changes again the monitor releases the reset, the vin reset synchronizer releases
two vin_clk edges later, and input is accepted again from the next vin_sof. A monitor reset
sets STATUS.VIN_LOST. In test mode the monitor's reset is masked, because its flop carries
scan data in shift and would otherwise reset the vin synchronizer's own flops.

3.4 Core root gate
------------------

The core root gate is an enable-latch clock gate behind core_clk's test clock mux. Its
enable is CTRL.CORE_RUN, synchronized by two flops on the ungated core_clk, so the gate
opens or closes on the third core_clk edge after the cfg_clk edge that writes CTRL. The
requirement allows five. The enable synchronizer resets to open, matching the reset value
of CTRL.CORE_RUN. If rst_core_n is asserted while CTRL.CORE_RUN is 0, the gate is therefore
open during the reset and closes again within five core_clk edges of the release. The gate
does not stop the monitor, the enable synchronizer, the root gate, or the receivers of the
field record and the field done notice with field control's buffer bookkeeping (section
8.3). A record or notice that arrives during a stop is therefore taken at once, and the
field that the core activates after the restart chooses its buffer from it, except after a
core reset, when section 8.3 names the record load that frames wait for.

3.5 Breaks and complete fields
------------------------------

A field is complete when all of its lines have been written to DRAM and every write burst
of the field has had an OKAY response. A break is any of these events:

* a reset of the vin, core or mem domain, or a vin monitor reset,
* an input frame that ends early, which also follows a vin FIFO overflow or a core stop long
  enough to overflow the FIFO (section 8.2),
* a row-store overrun (section 5.4),
* the start of the second frame after the frame of a field that is still running.

A field cut by a break is never marked complete, and neither is a field that had a write
error response (section 9.5). The first field after a break, or after a field that did not
complete, is written without temporal blending (section 7.2). A core clock stop is not a
break in itself, but it delays the line in progress like any stall. A stop that uses up the
row-store margin (section 13.1, about 320 core cycles at the least vertical gap of section
5.5) overruns the row store, which is a break, and so is a stop that overflows the input
FIFO.

While the input or the core is stopped, no field completes. At each output field start the
output side takes the newest complete field of that field's parity, so the output repeats
the last complete top and bottom fields and keeps its raster.

3.6 mem_clk stop
----------------

A mem_clk stop freezes the AXI master between handshakes with its outputs held, so no
transaction is lost or repeated. A pending transfer stays pending, and when mem_clk returns
the master continues from the state it stopped in. A write burst is issued only when its
sixteen beats are in the write FIFO, and a read burst only when its FIFO has room for all of
its beats. A stop of up to 2 us loses no pixel (section 13.4). A longer one can overrun the
row store, which drops the field in progress.

3.7 Clock-stop figures
----------------------

The clock_stops run of the testbench stops each of the three clocks twice under traffic at
FRAME_ROWS = 4 over nine frames and checks the result against the reference model. It makes
two mem_clk stops of 216 core cycles while fields are written, a core stop of 300 cycles in
the last line of a field, a core stop that overflows the input and ends just before vin_sof,
and two vin_clk stops of 220 core cycles, just above the bound. The three frames hit by the
last three stops must be cut, and the field of every other frame must complete. The DRAM
model checks the order of every burst and the content of every complete field, and each
output field is compared with the fields that the model allows. Assertions in clock_control
check the root gate and vin reset bounds on every cycle and print the worst count at the end.

The run passed in sign-off run 22 with the other runs of the testbench, and ``make
check-clock-bounds`` gave the same figures on that commit. The testbench passed again in
sign-off run 26. The worst counts of the two bounds are given in the ladyfish_dnc reset and
clock-stop note, section 2. The other results are given in the table below.

.. table:: Clock-stop results

   ==============================  =====================  ==========================================  ===
   Case                            Required               Measured                                    Run
   ==============================  =====================  ==========================================  ===
   vin_clk stop of 220 cycles      frame cut              each stop cut its frame and set             22
                                                          STATUS.VIN_LOST
   Input after a vin_clk stop      next frame start       the next frame's field completed and        22
                                                          matched the model after both stops
   Core stop of 300 cycles         no break               the field completed and matched the model   22
   AXI across two 2 us mem_clk     none lost or repeated  every burst in order, both fields complete  22
   stops                                                  and equal to the model
   Output while input or core is   last complete field    every field shown matched a field that the  22
   stopped                         repeated               model allows
   Length of the run               50,000 core cycles     45,603 core cycles from the first frame     22
   Frame held at an input flush    dropped                dropped, no field written, at a rst_vin_n   33
   in its activation cycle                                and at a vin_clk stop (flush_pending run)
   ==============================  =====================  ==========================================  ===

Release 1.1's flush_pending run holds a frame pending behind a bottom field and steps an
input flush across that field's end until the flush lands in the cycle in which the held
frame would be activated. It hit that cycle once by rst_vin_n and once by a vin_clk stop,
and in both the held frame was dropped and the next frame's field completed and matched the
model. Release 1.0 activated the held frame there and later wrote and showed its field.

4. Input path
=============

4.1 Capture
-----------

vin_data, vin_valid, vin_sof and vin_sol are registered on vin_clk at the pins. A word is
a cycle with vin_valid = 1, and vin_sof and vin_sol count only on words. vin_sof marks the
first word of a frame and vin_sol the first word of every row. A word with vin_sof starts a
row whether or not vin_sol is set. A row has 480 words, numbered 0 to 479 from its row
start.

The vin domain does not know FRAME_ROWS. It forwards each accepted word with its row and
frame start marks, and treats a row that departs from the normal one as follows:

* words past word 479 of a row are dropped,
* a row start that comes before word 479 completes the waiting word with the right-hand
  clamp of section 4.2 (its own s[4w+3] in place of s[4w+5]),
* after any vin reset, words are dropped until a word with vin_sof,
* while the write side of the input FIFO is not active or is flushing, words are dropped
  until a word with vin_sof, as after an overflow but without the status bit.

4.2 Chroma half-band filter
---------------------------

Within a row, the Cb samples are cb[i] = C of pixel 2i and the Cr samples cr[i] = C of pixel
2i + 1 (i = 0 .. 1919). Each component is filtered and decimated by two with the fixed
half-band taps (-1, 0, 9, 16, 9, 0, -1) / 32:

::

   h[m] = clip((-s[2m-3] + 9 s[2m-1] + 16 s[2m] + 9 s[2m+1] - s[2m+3] + 16) >> 5),   m = 0 .. 959

where s[i] is taken at clamp(i, 0, 1919), >> is an arithmetic shift (floor), and clip limits
to 0 .. 1023. Word w of a row (pixels 8w .. 8w+7) gives the row-store word

::

   {cr_h[2w+1], cr_h[2w], cb_h[2w+1], cb_h[2w], Y[8w+7], ..., Y[8w]}

with Y[8w] in bits 9 .. 0, each field 10 bits wide, 120 bits in all. Because h[2w+1] needs
s[4w+5], word w is complete when word w+1 arrives. Word 479 is completed, with the clamp, in
the vin_clk cycle after it arrives.

4.3 Input FIFO
--------------

Each row-store word goes to the core through an asynchronous FIFO of 8 entries of 122
bits. An entry holds the 120 data bits, a frame start bit (set on word 0 of row 0) and a row
start bit (set on word 0 of every row). The storage is clocked by vin_clk and placed at the
row store. If the FIFO is full when a word must be written, the word is dropped,
STATUS.VIN_OVERFLOW is set, and words are dropped until the next vin_sof. A word with
vin_sof that arrives in the cycle of the overflow itself is accepted into the half-band
filter and starts the next frame. If the FIFO is still full when that word leaves the
filter, it is dropped as a new overflow, and its whole frame is dropped up to the following
vin_sof. The core then sees no start of that frame, and the following vin_sof ends the
frame before it early (section 8.2).

5. Row store and window feed
============================

5.1 Organization
----------------

The row store holds six input rows. Row r is held in ring slot r mod 6. The slots are
paired, and each pair is two SRAMs side by side, giving 128-bit words of which 120 are used
(bits 63 .. 0 in the low memory, bits 119 .. 64 in bits 55 .. 0 of the high one). The
pairs and their addresses are listed in the table below.

.. table:: Row-store pairs

   ====  ===================  ==========================  ========================
   Pair  Odd slot, address w  Even slot, address 512 + w  Memories
   ====  ===================  ==========================  ========================
   a     5                    0                           u_ram_a_lo, u_ram_a_hi
   b     1                    2                           u_ram_b_lo, u_ram_b_hi
   c     3                    4                           u_ram_c_lo, u_ram_c_hi
   ====  ===================  ==========================  ========================

Each pair holds an odd row and the even row after it, so the window of any field line has
its middle two rows in one pair and its first and last rows in the other two.

A read of the row store fetches word w of one even slot and word w of one odd slot in the
same cycle, always from two different pairs. The 240-bit read bus carries the even-slot
row on bits 119 .. 0 and the odd-slot row on bits 239 .. 120, and each half is selected
from the three pairs.

5.2 Row writer
--------------

The core takes words from the input FIFO and aligns its row and word counters on the frame
and row start bits only. The row writer discards these words:

* words before the first frame start after a core reset or an input FIFO flush,
* a row start beyond FRAME_ROWS rows, and every word after it up to the next frame start,
* words past word 479 of a row.

A short row is not detected, and its missing words keep the data of the row held there
before. A frame is complete in the core when word 479 of row FRAME_ROWS - 1 has been
written, so a short last row leaves its frame incomplete. The frame's last line then waits
for the missing words, and the next vin_sof ends the frame early (section 8.2) and cuts its
field.

Reads have the memory port first. A write waits for a cycle in which its pair is not read,
and the input FIFO absorbs the wait (section 13.2).

5.3 Reading a line
------------------

The window feed issues output pixels in order of x. With LANES = 2 it issues a pixel pair
(x = 2m to lane 0, x = 2m + 1 to lane 1) at most once every two cycles. With LANES = 1 it
issues one pixel to lane 0 at most once every two cycles. Pixel x gets two windows:

* the luma window Y[i][j] = Y of row R(i) at column clamp(2x - 1 + j, 0, 3839), i, j = 0 .. 3,
* the chroma window C[i][j] = h of row R(i) at chroma column clamp(m - 1 + j, 0, 959), from
  cb_h for even x and cr_h for odd x.

Window rows 0 and 1 form one read group and rows 2 and 3 the other. The two rows of a group
are consecutive, so one is in an even slot and the other in an odd slot of a different
pair, and one read gives word w of both. Each group keeps at most three words held or in flight. At a
line start and after a stall, reads can come every cycle. In the steady state each group
reads one word every four cycles with LANES = 2 and every eight with LANES = 1. A word of
the row being written is read only after the row writer has written it, so a row that is
still arriving is not overtaken. This applies to both read groups. In the clamped last line of a
bottom field the three copies of row FRAME_ROWS - 1 are read once, with group 0, and shared.

A line n may start when all of these hold:

1. the first word of its last window row R(3) has been written, or, for the clamped last
   line of a bottom field, row FRAME_ROWS - 1 has begun,
2. the previous line of the field has been issued completely,
3. when the field is blended, the previous-field lines that it needs are present in the
   previous-field store (section 7.3).

While a line is in progress, a pixel pair is issued when the window words it needs have
arrived and the write FIFO has room for every pixel in flight (section 8.1).

5.4 Row-store overrun
---------------------

The row writer checks each new row against the lines still to be read. A six-entry slot
table holds, for each ring slot, the number of the row in it and whether that row belongs to
the frame being written or to the frame before it. The unfinished line of the active field
is the line being issued, or else the next line to start. If a new row would be written into
a slot that holds a row of the active field's frame at or after the first window row of the
unfinished line, the field is cut (a break), STATUS.FIELD_DROPPED is set, and the core waits
for the next frame. Because the table keeps the frame of each row, the check also catches
the next frame's rows overwriting the last lines of a field that is still being read.

5.5 Least input vertical blanking
---------------------------------

The last line of a bottom field starts when row FRAME_ROWS - 1 has begun and the line before
has finished, and it must finish before the next frame's rows reach its slots. The first
word of the next frame must therefore arrive a least number of core_clk cycles after the
first word of row FRAME_ROWS - 1, for every FRAME_ROWS, as the table below gives. A frame
that comes earlier overruns the row store, and its field is dropped.

.. table:: Least gap from the first word of row FRAME_ROWS - 1 to the next vin_sof

   =====  ==================  =================  ===============================
   LANES  Line (core cycles)  Input rate         Least gap (core_clk cycles)
   =====  ==================  =================  ===============================
   2      1,920               2160p59.94         2,560
   1      3,840               2160p30            about 4,600
   =====  ==================  =================  ===============================

With LANES = 2, the line before the last starts with row FRAME_ROWS - 3 and ends 1,920
cycles later, which at the full input rate is 319 cycles after row FRAME_ROWS - 1 begins.
The last line then ends 2,239 cycles after that row begins, and the gap of 2,560 cycles
leaves about 320 cycles for stalls. At 2160p59.94 this is 3.2 row periods from the start of
the last row, or 2.2 rows of blanking, well inside the 90 rows of standard blanking.

With LANES = 1 the figure is derived in the same way from a 3,840-cycle line and rows of
1,601.6 cycles. The line before the last ends 637 cycles after row FRAME_ROWS - 1 begins,
and the last line about 4,500 cycles after it, so the least gap is about 4,600 cycles, or
2.9 row periods.

6. Steered filter lane
======================

A lane takes one pixel's luma and chroma windows and returns its output Y and C. It makes
one coefficient derivation a clock, the luma taps in one cycle and the chroma taps in the
next. Everything below is integer arithmetic. ">>" on a signed value is an arithmetic shift
(floor division by a power of two), and "msb(v)" is the index of the highest set bit of
v > 0.

6.1 Gradients and structure tensor
----------------------------------

For i, j = 0 .. 2:

::

   gx[i][j] = Y[i][j+1] - Y[i][j]        gy[i][j] = Y[i+1][j] - Y[i][j]     (11-bit signed)

   Jxx = sum(gx * gx)     Jyy = sum(gy * gy)     Jxy = sum(gx * gy)        (over the 9 points)

Jxx and Jyy fit 24 bits unsigned and Jxy 25 bits signed.

6.2 Steering vector
-------------------

::

   c = Jxx + Jyy     a = Jxx - Jyy     b = 2 * Jxy

If c < 256, then u = v = 0. Otherwise, with L = msb(c) (8 .. 24), cm = c >> (L - 8)
(256 .. 511) and r = RECIP[cm - 256]:

::

   u = clamp((a * r) >> (L + 1), -256, 256)
   v = clamp((b * r) >> (L + 1), -256, 256)

RECIP[k] = floor(131072 / (256 + k)), k = 0 .. 255, a 10-bit table (512 down to 256). u and v
are 10-bit signed fractions with 256 = 1.0. sqrt(u*u + v*v) / 256 is the anisotropy and
atan2(v, u) / 2 the orientation of the gradient.

6.3 Tap exponents and weights
-----------------------------

The luma derivation uses s0 = STEER_Y.S0 and s1 = STEER_Y.S1, the chroma derivation
STEER_C.S0 and STEER_C.S1 (8-bit unsigned each). Tap t = 4i + j sits at the half-sample
offset dx = 2j - 3, dy = 2i - 3 from the output sample, and has the constants

::

   d = dx*dx + dy*dy  (2, 10, 18)    e = dx*dx - dy*dy  (-8, 0, 8)    f = 2*dx*dy  (+-2, +-6, +-18)

For each tap:

::

   p  = u * e + v * f                                   (14-bit signed)
   qr = s0 * d * 256 + s1 * p                           (23-bit signed)
   qx = min(max(qr, 0) >> 10, 4095)                     (exponent in units of 1/64)
   qi = qx >> 6     k = (qx >> 2) & 15     g = qx & 3
   mant = EXP[k] - (((EXP[k] - EXP[k+1]) * g) >> 2)
   w  = (qi >= 16) ? 0 : mant >> qi                     (16-bit unsigned)

so that w is 32768 * 2^(-qx/64) by a 16-entry table with linear interpolation. EXP[k] =
round(32768 * 2^(-k/16)):

::

   32768 31379 30048 28774 27554 26386 25268 24196 23170 22188 21247 20347 19484 18658 17867 17109 16384

With s1 < s0 the kernel is positive definite. The four nearest taps have qx <= 255, so the
sum of the weights is at least 8,192 for any register values.

Taps t and 15 - t sit at opposite offsets and have the same d, e and f, so they always get
the same weight. The lane derives exponents, weights and normalized taps for taps 0 to 7
only, and uses each for both taps of its pair.

6.4 Normalization
-----------------

::

   W  = sum of the 16 weights            (20-bit unsigned, 8,192 .. 524,288)
   LW = msb(W)     rw = RECIP[(W >> (LW - 8)) - 256]
   n  = (w * rw) >> (LW - 3)             (13-bit unsigned tap, 4096 = 1.0)
   n5 = max(0, n5 + 4096 - sum of the 16 n)

The reciprocal and the truncation leave the sum of the taps a few tens away from 4096, which
would move a flat area by up to six codes (blank chroma 512 would become 511). Tap 5 (i = 1,
j = 1), one of the four nearest, therefore takes the remainder, so the taps sum to 4096 and a
flat window passes unchanged. The max() never acts. For any register values, tap 5 is at
least 16 before the correction and the remainder is at least -15. Over 200,000 random pixels
the remainder ranged from -14 to +26.

6.5 Filter
----------

::

   acc = sum over the 16 taps of n * P      (P = Y[i][j] for luma, C[i][j] for chroma)
   out = min((acc + 2048) >> 12, 1023)

Because taps t and 15 - t are equal and the max() never acts, the lane forms the same sum
from the pair sums P[t] + P[15 - t] and the taps before the tap-5 correction:

::

   acc = 4096 * P5 + sum over k = 0 .. 7 of n[k] * (P[k] + P[15 - k] - 2 * P5)

where P5 is the window sample of tap 5.

6.6 Multipliers and pipeline
----------------------------

Signed multiplies use radix-4 (modified) Booth recoding with two pipeline stages each
(partial products and a carry-save tree in the first, the final addition in the second).
The lane accepts a new pixel at most every second cycle and returns Y and C together 23
cycles after it takes the pixel. A 16-bit tag travels with each pixel unchanged. It is
{first, last, index[10:0], 3'b000}, where first marks the line's first issue, last its last
issue, and index is the pair number m with LANES = 2 and the pixel x with LANES = 1.

7. Temporal stage
=================

7.1 Match and blend
-------------------

The temporal stage blends each output line of field k with the previous field k - 1, which
has the other parity. For line n of a field of parity p, the two previous-field lines on
either side are

::

   p = 0:  A = max(n - 1, 0),  B = n
   p = 1:  A = n,              B = min(n + 1, L - 1)

and the interpolated previous line is, for x = 0 .. 1919,

::

   PY[x] = (YA[x] + YB[x] + 1) >> 1        PC[x] = (CA[x] + CB[x] + 1) >> 1

A position outside the line is clamped. For luma it is taken at clamp(x, 0, 1919), and for
chroma at the nearest position of the same parity (0 or 1 below the line, 1918 or 1919 above
it), so that Cb stays Cb and Cr stays Cr.

The line is matched in blocks of eight pixels, block b covering x = 8b .. 8b + 7. For each
offset o from -8 to +8:

::

   SAD(o) = sum over x in the block of |Y[x] - PY[x + o]|

The chosen offset o* has the least SAD. Ties go to the offset that comes first in the order
0, -1, +1, -2, +2, ..., -8, +8. The blend factor is

::

   a = 16 - min(16, SAD(o*) >> 5)     when the field is blended, else 0

and the chroma offset oc is o* with its magnitude rounded down to an even number. Then

::

   Yout[x] = (Y[x] * (32 - a) + PY[x + o*] * a + 16) >> 5
   Cout[x] = (C[x] * (32 - a) + PC[x + oc] * a + 16) >> 5

The search limits each SAD to 512 before it compares them. The result is unchanged,
because a SAD of 512 or more gives a = 0, and below 512 the order is kept. The stage
searches one pixel pair a step, twice the rate at which pixels arrive, so it catches up
after a gap in its input.

7.2 Which fields are blended
----------------------------

Field k is blended when all of these hold:

* CTRL.BLEND_EN was 1 in the core's configuration when frame k started,
* field k - 1 was written from the frame just before frame k and ended without a cut,
* the done notice of field k - 1 (section 9.3), showing every response OKAY, has arrived
  by the time the first line of field k could start (condition 1 of section 5.3).

A skipped frame, a cut, any flush or an early end clears the core's record of field k - 1.
When the notice has already arrived, field k starts at once as blended, so that its
previous-field lines are fetched early. Otherwise the core waits for the notice until the
first line could start, and then starts the field without blending. The start of a field
also waits until the field writer is idle. A field that is not blended reads no
previous-field line.

7.3 Previous-field store
------------------------

The previous-field store holds three lines of field k - 1 in a ring, line l in slot l mod 3.
A line is 640 words of three pixels. Even words are in u_ram_even and odd words in u_ram_odd,
word j of slot s at address s * 320 + (j >> 1). A line is present when its 640th word is in
the SRAM. Reads of the temporal stage win over writes, and an arriving word waits in a write
register while they run.

For a blended field the store requests lines 0 to 2 from the mem domain at the field start.
After that it requests line r once r <= D + 1 + p, where D is the number of lines that the
temporal stage has released and p is the field's parity, so that a slot is reused only when
no remaining line of the field needs it. Line n of the field may start once its line B is
present. Only lines below the field's line count L are requested, so a field of one or
two lines requests one or two. For a field that is not blended the store is ready from the
cycle after the field start.

A requested line always arrives in full. The words of a cut field are counted and dropped as
they arrive. A mem flush during a blended field clears the store and holds it not ready
until the next field start.

8. Field writer and field control
=================================

8.1 Packing and the write FIFO
------------------------------

Output pixels leave the temporal stage in order of x and are packed three to a 64-bit
word, pixel 3j in bits 19 .. 0, 3j + 1 in bits 39 .. 20, 3j + 2 in bits 59 .. 40 and bits
63 .. 60 zero. A line is 640 words, or 40 bursts of 16 words. Because a line is a whole
number of words, the packer is empty at every line start. A cut empties it.

The write FIFO has 64 words of 64 bits (192 pixels), with its storage clocked by core_clk.
Its size is derived in section 13.3. The field writer makes words visible to the mem side
sixteen at a time. The write pointer that the mem side sees advances only when a burst's
sixteen words are in the FIFO, and in the same cycle the writer sends the burst command.

The window feed counts the pixels in flight from issue until the temporal stage hands it
to the writer. A registered room flag allows the next issue when

::

   3 * (free words - word being written) - packer pixels - pixels in flight - LANES * issue >= LANES

where the word written and the pixels issued in the current cycle are taken off because
the free count and the count in flight do not show them yet.

After the last line of a field has been packed and its last burst made visible, the writer
sends a field end command. It is written only when the command FIFO has room for two
entries, so a burst command never waits.

8.2 Field sequence in the core
------------------------------

The core counts rows and words from the frame and row start bits of the input FIFO. Every
frame start that the core sees toggles the parity, also for a frame that is skipped,
disabled or cut. The core's configuration (section 11) is sampled at each frame start and
applies to that frame.

A frame is skipped when CTRL.ENABLE is 0 in the core's configuration, when the core has not
yet taken a field record after its reset by the rule of section 8.3, or when every buffer of
its parity is barred (section 8.3). Its words are still written to the row store, but no
line is issued and no field is written.

A frame's field is activated when no other field is active. A frame that starts while the
previous field is still issuing is held pending and activated when that field ends. The
field's buffer is chosen at activation (section 8.3). A field that is still running when
the second frame after its own starts is cut.

A frame start that comes before the frame before it is complete (section 5.2) is an early
end. It is a break, and it cuts that frame's field if the field is running.
STATUS.FIELD_DROPPED is set for row-store overruns only, not for early ends.

The core cuts the active field on these breaks:

* a flush of the write FIFO or the write command FIFO, which also cuts any field
  activated while the flush lasts,
* a flush of the input FIFO (a vin reset or a monitor reset), which also drops a frame that
  is held pending,
* an early end of the field's own frame, a row-store overrun, or the start of the second
  frame after its own.

A break after the last pixel pair of a field has been issued does not cut that field. A
mem flush at that point still stops its writes, so the field does not complete.

8.3 Buffer choice
-----------------

Fields are kept in six DRAM buffers, three for each parity, buffer 3p + i (i = 0 .. 2) for
parity p. When a field is activated, the core takes the lowest buffer 3p + i of its parity
that is barred by none of these:

* the valid newest complete buffer of the parity,
* the valid displayed buffer of the parity,
* a field that waits for its write responses,
* a complete field that the record does not show yet, until the record shows it as the
  newest complete field or the next done notice arrives,
* a field that waited, or was complete but not yet shown in the record, when the mem side
  was last flushed, until two record loads made after the flush have reached the core.

A field waits from its end in the core, the cycle in which its last line has been issued,
until the mem side's done notice for it, which comes once every burst of the field has had
its response, OKAY or not (section 9.3). A field that is cut never completes, so it does
not wait. The done notice of a complete field reaches the core before the record that
shows it, so the field stays barred until that record arrives. By the next done notice,
which comes a whole field later, the output side has either taken the field or lost its
notice to a mem reset or a vout reset. A mem flush abandons the waiting fields, but the
output side may already have taken the complete notice of one of them, so their buffers
stay barred until the record shows that notice. When every buffer of the parity is barred,
the frame is skipped as a disabled frame is (section 8.2), and the output repeats the last
complete field of the parity.

The output side keeps the record of the newest complete and the displayed buffer for each
parity, and sends it to the core whenever it changes and at every output line start. The
core takes the record and the done notices on the ungated core_clk, so a root gate stop
loses none of them.

A core reset loses the lists of waiting and completing fields, and a done notice that is
crossing. The mem side therefore makes a field that is ended but not done incomplete when it
sees the flush request of the core's write path (section 9.3), so that field is never shown
and its buffer may be chosen again. The mem side decides that a field is complete two
mem_clk edges after it takes the field's last response, and the request reaches it through a
two-flop synchronizer. A field whose last response is taken before rst_core_n is asserted
therefore completes, and its complete notice can reach the record after the reset. One whose
last response is taken on the second mem_clk edge after the assertion or later never
completes. On the first edge either can happen. After a core reset the core therefore skips
every frame until it takes a record load 31 or more core_clk cycles after both write FIFOs
have ended their flush handshake (section 3.2). The FIFOs' core side runs on the gated
core_clk, so the handshake ends, and frames are taken again, only once core_clk passes the
root gate after the release (section 3.4). The mem side has seen the request before the
handshake ends. Such a load left the output side at least 25 core_clk cycles (231 ns) after
that, because a load reaches field control within six core_clk edges, while a complete
notice sent no later than the mem_clk edge on which the mem side sees the request is in the
record within six vout_clk edges (81 ns). The record that the core then holds shows every
field completed before the reset, so a core reset never lets a frame overwrite a field that
the output side shows or may still take. After a vout reset the record is empty, and the
core may choose any buffer of the parity that is not barred otherwise.

8.4 Cuts in the pipeline
------------------------

At a cut the temporal stage drops the pixels that it holds at once, and drops the cut
field's pixels still in the lanes by count as they come out. The field writer treats a
flush request on the write FIFO or the write command FIFO as a cut. It discards the open
burst and its waiting line descriptors, and sends no field end. A burst already made
visible is kept and written.

9. DRAM layout and AXI master
=============================

9.1 Layout
----------

Word j of line n of buffer b lies at byte address

::

   FB_BASE + b * FB_STRIDE + n * 8192 + 8 * j

computed modulo 2^32. FB_BASE and FB_STRIDE are multiples of 8 KiB. Bursts are INCR, 16
beats of 8 bytes, and 128-byte aligned, so none crosses a 4 KiB boundary.

9.2 Streams and commands
------------------------

The AXI master serves three streams, each fed by its own command FIFO, as the table below
shows.

.. table:: AXI streams

   ===================  ====  ====================================  ================================
   Stream               ID    Source of requests                    Data
   ===================  ====  ====================================  ================================
   Field write          0     burst commands from the field writer  write FIFO, core to mem
   Previous-field read  0     line requests from the core           previous-field FIFO, mem to core
   Output read          1     line requests from the output side    output FIFO, mem to vout
   ===================  ====  ====================================  ================================

The command FIFOs have four entries. Their words are laid out as in the table below.

.. table:: Command words

   ==================  =====  ================================================================
   Command             Width  Fields
   ==================  =====  ================================================================
   Write burst         24     [23] 0, [22] parity, [21:19] 0, [18:16] buffer, [15:6] line,
                              [5:0] burst
   Field end           24     [23] 1, [22] parity, [21:19] 0, [18:16] buffer, [15:6] last line
                              of the field, [5:0] 0
   Line read           16     [15:13] 0, [12:10] buffer, [9:0] line
   ==================  =====  ================================================================

9.3 Writes and field accounting
-------------------------------

A write burst is issued when its burst command and its sixteen words are present and fewer
than 8 writes are outstanding. The next burst is issued once the previous burst's address
has been accepted and its last beat has been placed on the W channel. All writes use ID 0, so B responses
return in burst order.

The mem side counts the bursts of the open field and their responses. A field ends at a
field end command, or at a burst of line 0, burst 0 while a field is open, which marks a
field that was cut without a field end. Every field starts with line 0, burst 0, so an error
response in a cut field is charged to that field and does not make the next field
incomplete. A field end is taken only after the responses of cut fields have returned. When
every burst of an ended field has had its response, the mem side sends a field done notice
(buffer, parity and whether every response was OKAY) to the core. When every response was
OKAY it also sends a field complete notice (buffer, parity) to the output side and counts it
in FIELD_COUNT. An ended field that is not done yet is made incomplete when the mem side
sees the flush request of the core's write path, which a core reset raises, or a burst into
its buffer, because the core may then have chosen that buffer again.

A burst is completed on the bus once it has been issued. If the core is reset while the mem
side sends a burst, the remaining beats are still sent, but they carry stale data because
the core side of the write FIFO is reset with the core. They land in the buffer of a cut
field, or of an ended field that the flush request makes incomplete, which is never shown.

9.4 Reads
---------

A read stream takes a line command only when its command FIFO and its data FIFO are both
active, and reads the line as 40 bursts. It keeps at most two bursts outstanding into its
32-word data FIFO, and reserves room for all sixteen beats of a burst when the burst is
granted the AR channel. RREADY therefore stays high whenever the mem domain is out of
reset, and neither read stream can block the other. BREADY and RREADY are high from the
first mem_clk edge after the mem reset is released. Read data is routed by RID. The two read
streams take turns on the AR channel when both have a burst ready.

A flush of either FIFO of a stream abandons its line, and beats that arrive during the flush
are dropped with RREADY still high. A previous-field line is requested only for a field
whose predecessor is complete, so every write burst of that line has had its response
before the read.

9.5 Errors
----------

A BRESP or RRESP other than OKAY sets STATUS.AXI_ERROR. A write error makes its field
incomplete. Read data with an error is used as it comes.

10. Output side
===============

10.1 Raster
-----------

The output is an interlaced raster on vout_clk with 2,200 clocks a line, of which 1,920
carry pixels on active lines. A field has VBLANK blanking lines followed by L active lines.
VBLANK and L come from the vout configuration, and are sampled at the first clock of each
field together with the field choice. VBLANK = 0 in the vout copy gives a field with no
blanking line, but the register clamps VBLANK to at least 1 at COMMIT. Fields alternate top
and bottom. After a vout reset the first field is a top field, which starts once the vout
copy has been reloaded (section 11). All outputs are registered and follow the internal
raster by three clocks. The timing at the pins is given in the interface specification,
section 2.2.

10.2 Field choice and fetch
---------------------------

At the first clock of each field the output side takes the newest complete field of the
field's parity, from the record as it stood before that clock, and records it as displayed.
With no complete field of that parity it sends blank level for the whole field, which does
not count as an underrun.

The output buffer holds three lines, line l in slot l mod 3, with even words in u_ram_even
and odd words in u_ram_odd as in section 7.3. All three slots are cleared at each field
start. Lines 0 and 1 are requested at the field start (and line 2 as well when the field has
no blanking line), and line n + 2 at the start of line n. Only lines below L are requested. A request is skipped, and its line
sent at blank level, when the line command FIFO has no room or four lines are already in
flight. A flush of either output FIFO loses the lines in flight. A display read wins over
a buffer write, and the word waits for the next free cycle. A pixel whose word has not
arrived when it is due is sent at blank level and sets STATUS.OUT_UNDERRUN.

11. Configuration
=================

The registers are in the cfg domain (interface specification, section 5). The core, mem and
vout domains each keep their own copy of the registers they use. rst_cfg_n does not touch
these copies. A domain's own reset returns its copy to the reset values and requests a
reload, which arrives a few cycles later whenever the cfg domain holds a valid committed
set. Each copy takes effect at a point of its own domain, as the table below shows.

.. table:: Configuration copies

   ======  ============================================================  ==============================
   Domain  Registers                                                     Takes effect
   ======  ============================================================  ==============================
   core    CTRL.ENABLE, CTRL.BLEND_EN, FRAME_ROWS, STEER_Y, STEER_C      at the next frame start
   mem     FB_BASE, FB_STRIDE                                            at the next burst issued
   vout    FRAME_ROWS, VBLANK                                            at the next field start, or at
                                                                         the first after a vout reset
   ======  ============================================================  ==============================

A write of 1 to COMMIT copies the written registers into a committed set, which is held
stable, marks the set valid, and raises a load request to each domain. A request is also
raised to a domain whose synchronized loaded flag is low while the set is valid, which is how
a domain reloads after its own reset. rst_cfg_n clears the valid mark, so nothing is loaded
after a cfg reset until the host writes COMMIT again.

Each domain captures the committed set when it sees the request rise through a two-flop
synchronizer, and makes the capture its configuration only if the request is still high four
cycles later. This keeps a cfg reset in the middle of a load from being taken as new values.
The domain then raises its acknowledge, and each request falls once its domain has
acknowledged. While any load or reload is pending, a further COMMIT is ignored and sets
STATUS.COMMIT_IGNORED. A domain whose clock is stopped keeps its load pending until it runs.
CTRL.CORE_RUN is not part of this, and goes straight to the root gate's enable synchronizer.

After a vout reset the output side waits for its reload before the raster starts, so that
the first field already has the committed height. The valid mark of the committed set
(STATUS.CONFIG_VALID) reaches the vout domain through a two-flop synchronizer that resets
to 1. The raster is held at its start, with the outputs as in reset, while the synchronized
mark is 1 and the vout copy is not loaded. Whenever the set is valid, the reload request
rises within five cfg_clk cycles of the assertion of rst_vout_n, so the wait is bounded.
With no valid set, or after a cfg reset during the wait, the raster starts on the reset
values. The edges at the pins are given in the interface specification, section 2.2.

12. Pipeline latencies
======================

The latencies below hold when nothing stalls, and are counted in edges or cycles of the
clock named.

.. table:: Latencies

   ==================================================  ===============================  ========
   From and to                                         Latency                          Clock
   ==================================================  ===============================  ========
   Reset port release to the first active edge         3 edges                          own
   Input word sampled to input FIFO write              4 edges, with the next word of   vin_clk
                                                       the row one edge later
   Last toggle change seen to vin reset (monitor)      32 cycles                        core_clk
   CTRL write to root gate change                      3 edges after the cfg_clk edge   core_clk
   Configuration request rise to new copy              7 edges                          own
   Row-store read decision to data                     3 cycles                         core_clk
   line_start to first issue                           9 cycles                         core_clk
   First to last issue of a line, LANES = 2            1,918 cycles                     core_clk
   First to last issue of a line, LANES = 1            3,838 cycles                     core_clk
   Issue to lane input                                 1 cycle                          core_clk
   Lane input to lane output                           23 cycles                        core_clk
   Lane output to field writer, steady rate            16 cycles                        core_clk
   Output buffer read to data                          2 cycles                         vout_clk
   Internal raster to output pins                      3 cycles                         vout_clk
   ==================================================  ===============================  ========

A synchronized edge can take one cycle more when the source changes close to the
receiving clock's edge.

13. Sizes and margins
=====================

13.1 Row-store margin
---------------------

Row R(0) + 6 reuses the slot of the first window row of a line. At the full input rate it
starts 3 x 800.8 = 2,402 core cycles after row R(3) begins, which is when the line may
start. A line takes 1,920 cycles with LANES = 2, which leaves 480 cycles for stalls. With
LANES = 1 at 2160p30 the same reckoning gives 3 x 1,601.6 - 3,840 = 965 cycles. A stall
that uses up the margin overruns the row store and drops the field (section 5.4).

13.2 Input FIFO
---------------

The input delivers at most 0.69 words a core cycle (74.25 against 108 MHz) while a row is
active. In the steady state the pairs that are written during a line are each read once
every four cycles, so no pair is asked for more than 0.94 of its port. The pair that holds
the middle two window rows is read twice every four cycles and is not written during the
line.

At a line start the reads can hold the port of a pair for up to six cycles in a row, three
words for each read group, and a word takes up to about four core cycles to cross from
vin_clk. About seven words can arrive in that time, and the FIFO has 8 entries to hold
them.

13.3 Write FIFO
---------------

The lanes and the temporal stage hold about 40 pixels in flight, which cannot stall once
issued, and the credit rule of section 8.1 counts them against the write FIFO. The FIFO must
also hold the burst being packed (16 words, 48 pixels) and the bursts that are visible but
not yet taken by the mem side. With 32 words (96 pixels) that left too little room, and
full-rate lines took about 2,500 core cycles (up to 2,800), beyond the 1,920 + 480 of
section 13.1. With 64 words (192 pixels) a line takes about 1,970 cycles, and up to about
2,250 with stalls on the mem side.

13.4 Read FIFOs and mem_clk stop
--------------------------------

The previous-field and output FIFOs have 32 words, room for two bursts. One burst can then
be requested while the other is still being drained, and room for all of its beats can be
reserved at AR, so RREADY never falls.

A mem_clk stop of 2 us is 216 core cycles. During the stop the write FIFO fills and the
window feed stops issuing, so the line in progress takes up to 216 cycles longer. A line of
about 1,970 cycles then ends by about 2,190 cycles, inside the 2,402 of section 13.1. A stop
that delays a previous-field line delays the next line start by at most the same time. The
output side fetches two lines ahead, which is 4,400 vout_clk cycles (59 us), so a 2 us stop
does not starve it.

13.5 Memory service
-------------------

The DRAM controller must serve the master at least as the table below gives, so that no
field is lost at the full input rate. The figures are derived from the line times of
section 13.1 and the outstanding limits of section 9, not measured. A line is 40 bursts in
each stream. A write burst is made every 48 core cycles (444 ns) with LANES = 2 and every 96
(889 ns) with LANES = 1. The write stream stalls when 8 bursts are outstanding, so a B
response must come within seven bursts' time of its burst. Each read stream keeps two
bursts outstanding, so two bursts must return within two bursts' time, 160 ns of which are
the beats themselves at one beat a mem_clk cycle. An output line takes 2,200 vout_clk cycles
(29.6 us) with either LANES value.

.. table:: Memory service for no field lost

   =====  ========================  ===================  ============================  ====================
   LANES  Write bursts taken        B response after AW  Previous-field read, AR to    Output read, AR to
                                                         first beat                    first beat
   =====  ========================  ===================  ============================  ====================
   2      one each 444 ns or less   3.1 us               0.72 us                       1.3 us
   1      one each 889 ns or less   6.2 us               1.6 us                        1.3 us
   =====  ========================  ===================  ============================  ====================

Longer stalls are absorbed by the row-store margin of section 13.1 as long as a line's
delay stays inside it. The W beats of a burst, and the R beats of a read burst, are taken
to follow each other without gaps.

14. Memories
============

All ten memories are RM_IHPSG13_1P_1024x64_c2_bm_bist behind the wrapper sram_1024x64, which
ties A_DLY high, the BIST inputs low and the bit mask high. Every input and the read data are
registered in the wrapper, so read data is valid three cycles after the request. A_MEN comes
only from the registered request, and the wrapper holds it low while scan_en is high. The
inputs need up to 1.05 ns of hold at the slow corner.

The address and write data registers load only on a request, and the read register only in
the cycle after a read, each behind a leaf clock gate (section 2.1). The macro ignores its
address and data while A_MEN is low and holds A_DOUT from one read to the next, so gating
changes no value that is used. The read register is gated rather than given a load enable,
so no logic sits between A_DOUT and its D pin, because clock to A_DOUT is 7.44 ns at the slow
corner.

The memories are used as the table below shows, with the accesses of each memory in a field
line of the workload.

.. table:: Memories

   ======================  =====  ========  ======================================  ===================================
   Memory                  Count  Clock     Use                                     Accesses a field line
   ======================  =====  ========  ======================================  ===================================
   Row store               6      core_clk  six input rows, three 128-bit pairs     1,320 (pairs a and b), 960 (pair c)
   Previous-field store    2      core_clk  three lines of the previous field       720
   Output buffer           2      vout_clk  three output lines                      320
   ======================  =====  ========  ======================================  ===================================

15. Floorplan
=============

15.1 Outline
------------

The die is an L, a bounding box W x H with its north-east quarter (W/2 x H/2) notched out
for the DRAM controller. The notch is a hard placement blockage and a routing obstruction on
Metal1 to TopMetal1, and rows, straps and fill stop at its edges. The outline is set for a
utilization of 62% over the L (cells and macros over row area) and fixed at RTL freeze. The
table below derives the outline from the first synthesis with LANES = 2 and the placed
design at RTL freeze.

.. table:: Outline

   ==========================  ===========  ===================================================
   Figure                      Value        Derivation
   ==========================  ===========  ===================================================
   SRAM area                   2.64 mm2     10 x 784.48 x 336.46 um
   Standard-cell area          2.95 mm2     first synthesis with the functional SDC, 177,745
                                            cells of which 29,466 flops, before scan
   W                           5.0 mm       three memory columns and the notch
   Trial H                     2.68 mm      bounding box 13.4 mm2, 63.4% over the L with the
                                            placed design at RTL freeze
   H                           2.74048 mm   2.68 x 63.4 / 62 on whole rows, fixed at RTL
                                            freeze; bounding box 13.702 mm2
   ==========================  ===========  ===================================================

The south-east quarter must stay at least 2.45 x 0.98 mm. It holds three memory columns of
784.48 um with 60 um gaps (2.47 mm), and in height two memories of 336.46 um with the 210 um
channel between them (0.88 mm), plus spacing at the quarter's edges. A larger cell area
therefore moves H and the west arm first. No quarter's standard-cell region is planned above
65%.

The row under the notch's south edge stops at the notch like the rows above it, because the
TopMetal1 straps end one spacing short of the notch and cannot hold a via stack on a rail
within 4 um of it.

15.2 Quarters and pins
----------------------

The three quarters are used as the table below shows.

.. table:: Use of the quarters

   ==========  =======================================================================================
   Quarter     Contents
   ==========  =======================================================================================
   South-east  Row store in three columns, one per pair, each an R0 memory above an MX memory, their pins
               facing a shared 210 um channel that opens west to the window feed and the input FIFO. The
               240-bit read bus is formed in the channel, and no Metal5 strap runs in it. The channel
               is held to a quarter density during global placement. The window feed and part of
               the lanes use the band between the row store and the notch.
   South-west  Field control at the east side, in a region at the west end of the upper row store
               memories, lane 0 and lane 1 to its west, the temporal stage and field writer toward
               the notch corner, output registers and registers along the south edge.
   North-west  Video-in logic along the west edge. A 2 x 2 memory block against the north edge with a
               shared west-east channel, the output buffer pair in the west column and the
               previous-field pair in the east column, and the channel held to a quarter density during
               global placement. The AXI master and the mem-domain FIFOs between
               that block and the notch.
   ==========  =======================================================================================

Video in is on the west edge of the north-west quarter. AXI pins lie on both notch edges
within 0.8 mm of the inner corner, read channels on the west edge and write channels on the
south edge. Video out, the register port, the test port, the clocks and the resets are on the
south edge of the south-west quarter. Signals route on Metal1 to Metal5. Metal5 straps run
west to east and TopMetal1 straps south to north, and the block's supply pins are its
TopMetal1 straps. TopMetal2 belongs to the chip.

16. Test
========

All flops are scan flops (sg13g2_sdfrbp_1) in 16 chains, balanced to within 10% of each other
and stitched by placement. The chains hold 29,574 flops, the spare flops included, with 1,848
to 1,849 in each. A chain stays in one domain where it can and has a lockup latch
(sg13g2_dllrq_1) where it crosses between domain roots. No chain ends on the first stage of a
synchronizer. Every chain starts and ends in a flop on the cfg_clk tree beside the test port,
behind a lockup latch. In test mode the reset synchronizers pass rst_cfg_n, the root gate is
held open and the memories are disabled. The test enable of every leaf clock gate is
test_mode, so every gate is open in shift and in capture, and scan_en alone opens none.
Functional ports carry no test data in shift. scan_out is 0 in func.

17. Units
=========

The design is divided into the units of the table below.

.. table:: Units

   ================  ======  ===============================================================
   Unit              Domain  Function
   ================  ======  ===============================================================
   vin_capture       vin     input registers, frame and row marks, overflow drop
   chroma_halfband   vin     half-band filter on Cb and Cr
   row_store         core    six-slot ring in three SRAM pairs, write and read ports
   window_feed       core    read schedule, windows and issue for the lanes
   field_control     core    frame and line sequence, overrun check, buffer choice, blend
                             decision
   steer_lane        core    gradients, tensor, steering, taps, filter (LANES copies)
   temporal_blend    core    interpolated previous line, match, blend
   prev_field_store  core    three previous-field lines and their requests
   field_writer      core    packing, write FIFO commit, burst and field end commands
   axi_master        mem     three streams, bursts, credits, responses, field complete
   output_fetch      vout    line requests, output buffer
   output_timing     vout    interlaced raster, field record and output registers
   cfg_regs          cfg     register file, status, configuration loads
   clock_control     core    input clock monitor, root gate enable
   ================  ======  ===============================================================

SRAMs, clock gates, test clock muxes, synchronizers and reset synchronizers sit behind the
wrappers sram_1024x64, clock_gate, clock_mux, sync_2ff and reset_sync. Every asynchronous FIFO
is an async_fifo with Gray pointers and the flush handshake of section 3.2. Leaf clock gates
(section 2.1) sit in chroma_halfband, row_store, window_feed, steer_lane, temporal_blend,
prev_field_store, field_writer and output_fetch, in every memory wrapper, in the FIFOs'
storage entries and in the configuration copies. field_control, axi_master, output_timing
and cfg_regs have none, and clock_control holds only the core root gate.
