==========================================
ladyfish_dnc steered-kernel downconverter
==========================================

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
input is limited to 2160p30.

1.1 Frames, fields and lines
----------------------------

Frame k of the input becomes field k of the output. Its parity is p = k mod 2, where k counts
the frames that the core has started since its last reset. Parity 0 is the top field and
parity 1 the bottom field. FRAME_ROWS (a multiple of 4, from 4 to 2160) is the number of rows
in an input frame, so a field has L = FRAME_ROWS / 4 lines. An input row has 3,840 pixels, and
an output line 1,920.

Field line n of a field of parity p is made from the four input rows

   R(j) = min(4n + 2p + j, FRAME_ROWS - 1),   j = 0 .. 3.

The clamp applies only to the last line of a bottom field, whose window is rows
FRAME_ROWS - 2, FRAME_ROWS - 1, FRAME_ROWS - 1 and FRAME_ROWS - 1.

Output pixel x (0 .. 1919) lies at input column 2x + 0.5. It carries luma Y and one chroma
sample: Cb for even x and Cr for odd x, both from chroma sample m = x >> 1 of the half-band
output. With LANES = 2, lane 0 makes the even pixels and lane 1 the odd pixels.

1.2 Pixel formats
-----------------

Every sample is 10-bit unsigned. An input pixel in vin_data is {C[9:0], Y[9:0]}, pixel i at
bits 20i + 19 .. 20i (i = 0 .. 7, leftmost pixel first). C is Cb on even and Cr on odd pixels.
Output pixels on vout_data and in DRAM use the same {C, Y} layout. The blank level is
Y = 64 and C = 512.

2. Clocks and modes
===================

All five clocks are mutually asynchronous.

.. table:: Clocks

   ========  ==================  ===========  ======================  ===========
   Clock     Frequency           Period (ns)  Stops                   Domain
   ========  ==================  ===========  ======================  ===========
   core_clk  108 MHz             9.259        at its root gate        core
   vin_clk   74.25 / 74.176 MHz  13.468       on loss of signal       vin
   vout_clk  74.25 / 74.176 MHz  13.468       never                   vout
   mem_clk   100 MHz             10.000       during recalibration    mem
   cfg_clk   25 MHz              40.000       never                   cfg
   ========  ==================  ===========  ======================  ===========

There are two modes. In func every clock runs at its own rate, with test_mode = 0 and
scan_en = 0. In shift, test_mode = 1 and scan_en = 1: every domain root selects cfg_clk
through its test clock mux, the core root gate is held open, the reset synchronizers pass
rst_cfg_n, every SRAM is disabled, and all flops shift at 40 ns through 16 scan chains.

3. Resets and clock stop
========================

3.1 Reset of each domain
------------------------

Each domain has an active-low reset port: rst_core_n, rst_vin_n, rst_vout_n, rst_mem_n and
rst_cfg_n. A reset asserts asynchronously and is released by a two-stage synchronizer in
its own domain, so every flop of the domain leaves reset on the same clock edge. No port
accepts a transfer while the logic behind it is in reset.

.. table:: What a reset of one domain alone does

   ==========  ===================================================================================
   Reset       Effect
   ==========  ===================================================================================
   rst_vin_n   The input is dropped until the first vin_sof after release. The frame in
               progress is cut, so its field is not marked complete.
   rst_core_n  The field in progress is cut, including the open write burst, and the core
               restarts with the next vin_sof. The field record is kept on the output side
               (section 10), so the output keeps repeating its last complete fields.
   rst_mem_n   This is also the AXI link's ARESETn, and the DRAM controller's port must be
               reset with it. Outstanding bursts are abandoned. The core and the output side
               treat the mem flush as a break: the field in progress is cut, and lines that the
               output could not fetch are sent at blank level. DRAM contents are kept, so the
               output returns to the last complete field once fetches resume.
   rst_vout_n  The raster restarts at the first line of a top field. The record of complete and
               displayed fields is lost, so the output sends blank level until a new field
               completes.
   rst_cfg_n   Registers return to their reset values and the register port is idle. The
               configuration copies in the core, mem and vout domains are kept, so video
               continues unchanged. No copy is reloaded until the host has written the
               registers again and written COMMIT.
   ==========  ===================================================================================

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
only after the acknowledge has fallen again. Each handshake holds back only its own FIFO,
so, for example, output reads restart after a mem reset even while the core side of the
write FIFO cannot acknowledge because core_clk is stopped.

3.3 Input clock monitor
-----------------------

A toggle flop in the vin domain changes state on every vin_clk edge. It is reset by
rst_vin_n alone, never by the monitor, so that it can show the clock's return. The monitor
counts ungated core_clk cycles since the synchronized toggle last changed, and asserts the
vin domain's reset after 32 cycles without a change (the requirement allows 216). Once the
toggle changes again the monitor releases the reset, the vin reset synchronizer releases
two vin_clk edges later, and input is accepted again from the next vin_sof. A monitor reset
sets STATUS.VIN_LOST.

3.4 Core root gate
------------------

The core root gate is an enable-latch clock gate behind core_clk's test clock mux. Its
enable is CTRL.CORE_RUN, synchronized by two flops on the ungated core_clk, so the gate
opens or closes on the third core_clk edge after the cfg_clk edge that writes CTRL. The
requirement allows five. The monitor, the enable synchronizer and the root gate are the
only core_clk logic that the gate does not stop.

3.5 Breaks and complete fields
------------------------------

A field is complete when all of its lines have been written to DRAM and every write burst
of the field has had an OKAY response. A break is any of: a reset of the vin, core or mem
domain, a vin monitor reset, an input frame that ends early (a vin_sof before all
FRAME_ROWS rows have arrived, which also follows a vin FIFO overflow or a core stop long
enough to overflow it), a row-store overrun (section 6.4) or an AXI error response. A field
cut by a break is never marked complete. The first field after a break is produced without
temporal blending. A core clock stop that loses no input word is not a break.

While the input or the core is stopped, no field completes, and at each output field start
the output side takes the newest complete field of that field's parity, so the output
repeats the last complete top and bottom fields.

A mem_clk stop freezes the AXI master between handshakes, so no transaction is lost or
repeated. A write burst is issued only when its sixteen beats are in the write FIFO, and a
read burst only when its FIFO has room for all of its beats. A stop of up to 2 us loses no
pixel. A longer one can overrun the row store, which drops the field in progress.

4. Input path
=============

4.1 Capture
-----------

vin_data, vin_valid, vin_sof and vin_sol are registered on vin_clk at the pins. A word is
a cycle with vin_valid = 1. vin_sof marks the first word of a frame and vin_sol the first
word of every row, so the first word of a frame has both. A row has exactly 480 words.
After any vin reset, and after an overflow, words are dropped until a word with vin_sof.
Words of a frame after its FRAME_ROWS-th row are not expected. The vin domain does not know
FRAME_ROWS; it forwards every accepted word with its row and frame start marks.

4.2 Chroma half-band filter
---------------------------

Within a row, the Cb samples are cb[i] = C of pixel 2i and the Cr samples cr[i] = C of pixel
2i + 1 (i = 0 .. 1919). Each component is filtered and decimated by two with the fixed
half-band taps (-1, 0, 9, 16, 9, 0, -1) / 32:

   h[m] = clip((-s[2m-3] + 9 s[2m-1] + 16 s[2m] + 9 s[2m+1] - s[2m+3] + 16) >> 5),   m = 0 .. 959

where s[i] is taken at clamp(i, 0, 1919), >> is an arithmetic shift (floor), and clip limits
to 0 .. 1023. Word w of a row (pixels 8w .. 8w+7) gives the row-store word

   {cr_h[2w+1], cr_h[2w], cb_h[2w+1], cb_h[2w], Y[8w+7], ..., Y[8w]}

with Y[8w] in bits 9 .. 0, each field 10 bits wide: 120 bits in all. Because h[2w+1] needs
s[4w+5], word w is complete when word w+1 arrives. Word 479 is completed, with the clamp, in
the vin_clk cycle after it arrives.

4.3 Input FIFO
--------------

Each row-store word goes to the core through an asynchronous FIFO of 8 entries of 122
bits: the 120 data bits, a frame start bit (set on word 0 of row 0) and a row start bit (set
on word 0 of every row). The storage is clocked by vin_clk and placed at the row store. The
core aligns its row and word counters only on these bits. If the FIFO is full when a word
must be written, the word is dropped, STATUS.VIN_OVERFLOW is set, and words are dropped until
the next vin_sof.

5. Row store and window feed
============================

5.1 Organization
----------------

The row store holds six input rows. Row r is held in ring slot r mod 6. The slots are
paired, and each pair is two SRAMs side by side, giving 128-bit words of which 120 are used
(bits 63 .. 0 in the low memory, bits 119 .. 64 in bits 55 .. 0 of the high one).

.. table:: Row-store pairs

   ====  =====  ===================  ================================
   Pair  Slots  Address of word w    Instances
   ====  =====  ===================  ================================
   a     5, 0   slot 5: w, slot 0: 512 + w     u_ram_a_lo, u_ram_a_hi
   b     1, 2   slot 1: w, slot 2: 512 + w     u_ram_b_lo, u_ram_b_hi
   c     3, 4   slot 3: w, slot 4: 512 + w     u_ram_c_lo, u_ram_c_hi
   ====  =====  ===================  ================================

Each pair holds an odd row and the even row after it, so the window of any field line has
its middle two rows in one pair and its first and last rows in the other two.

5.2 Reading a line
------------------

The window feed issues output pixels in order of x. With LANES = 2 it issues a pixel pair
(x = 2m to lane 0, x = 2m + 1 to lane 1) at most once every two cycles; with LANES = 1 it issues
one pixel at most once every two cycles to lane 0. A pixel x gets:

* the luma window Y[i][j] = Y of row R(i) at column clamp(2x - 1 + j, 0, 3839), i, j = 0 .. 3;
* the chroma window C[i][j] = h of row R(i) at chroma column clamp(m - 1 + j, 0, 959), from
  cb_h for even x and cr_h for odd x.

Each distinct window row is read once every four cycles into a sliding register of three
words (w - 1, w, w + 1). In the clamped last bottom line the three copies of row
FRAME_ROWS - 1 are read once and shared. The read port of a pair serves at most one read
every four cycles for each window row it holds, and the row writer on top of that, so no
pair is asked for more than 0.94 of its port.

A line n may start when all of these hold:

1. the first word of its last window row R(3) has been written, or, for the clamped last
   line of a bottom field, row FRAME_ROWS - 1 has begun and the line before has finished
   reading;
2. the previous line of the field has been issued completely;
3. when the field is blended, the two previous-field lines that it needs are present in the
   previous-field store (section 7.2).

While a line is in progress, a pixel pair is issued only when all of these hold:

4. the write FIFO and the field writer have room for every pixel in flight (section 8.1);
5. every word of row R(3) that the pair reads has been written to the row store (a row that
   is still arriving is never overtaken);
6. for blended fields, the previous-field words that the temporal stage will need are present.

Reading line n ends 1,920 cycles after its first pixel when nothing stalls. Row R(0) + 6,
which overwrites the first window row, starts 2,402 cycles after row R(3) begins at the full
input rate, which leaves 480 cycles for stalls.

5.3 Row-store overrun and vertical blanking
-------------------------------------------

The row writer checks each new row against the lines still to be read. If row r would be
written into a slot that an unfinished line of the current field still needs, the field is
cut (a break), STATUS.FIELD_DROPPED is set, and the core waits for the next vin_sof.

The last line of a bottom field starts when row FRAME_ROWS - 1 has begun and the line before
has finished, and must finish before the next frame's rows reach its slots. The least input
vertical blanking is therefore stated in core cycles: the first word of the next frame must
arrive at least 2,560 core_clk cycles after the first word of row FRAME_ROWS - 1, for every
FRAME_ROWS. At 2160p59.94 this is 3.2 rows, well inside the 90 rows of standard blanking.
A frame that comes earlier overruns the row store and its field is dropped.

6. Steered filter lane
======================

A lane takes one pixel's luma and chroma windows and returns its output Y and C. It makes
one coefficient derivation a clock: the luma taps in one cycle, the chroma taps in the next.
Everything below is integer arithmetic. ">>" on a signed value is an arithmetic shift (floor
division by a power of two); "msb(v)" is the index of the highest set bit of v > 0.

6.1 Gradients and structure tensor
----------------------------------

For i, j = 0 .. 2:

   gx[i][j] = Y[i][j+1] - Y[i][j]        gy[i][j] = Y[i+1][j] - Y[i][j]     (11-bit signed)

   Jxx = sum(gx * gx)     Jyy = sum(gy * gy)     Jxy = sum(gx * gy)        (over the 9 points)

Jxx and Jyy fit 24 bits unsigned and Jxy 25 bits signed.

6.2 Steering vector
-------------------

   c = Jxx + Jyy     a = Jxx - Jyy     b = 2 * Jxy

If c < 256, then u = v = 0. Otherwise, with L = msb(c) (8 .. 24), cm = c >> (L - 8)
(256 .. 511) and r = RECIP[cm - 256]:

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

   d = dx*dx + dy*dy  (2, 10, 18)    e = dx*dx - dy*dy  (-8, 0, 8)    f = 2*dx*dy  (+-2, +-6, +-18)

For each tap:

   p  = u * e + v * f                                   (14-bit signed)
   qr = s0 * d * 256 + s1 * p                           (23-bit signed)
   qx = min(max(qr, 0) >> 10, 4095)                     (exponent in units of 1/64)
   qi = qx >> 6     k = (qx >> 2) & 15     g = qx & 3
   mant = EXP[k] - (((EXP[k] - EXP[k+1]) * g) >> 2)
   w  = (qi >= 16) ? 0 : mant >> qi                     (16-bit unsigned)

so that w is 32768 * 2^(-qx/64) by a 16-entry table with linear interpolation. EXP[k] =
round(32768 * 2^(-k/16)):

   32768 31379 30048 28774 27554 26386 25268 24196 23170 22188 21247 20347 19484 18658 17867 17109 16384

With s1 < s0 the kernel is positive definite. The four nearest taps have qx <= 255, so the
sum of the weights is at least 8,192 for any register values.

6.4 Normalization
-----------------

   W  = sum of the 16 weights            (20-bit unsigned, 8,192 .. 524,288)
   LW = msb(W)     rw = RECIP[(W >> (LW - 8)) - 256]
   n  = (w * rw) >> (LW - 3)             (13-bit unsigned tap, 4096 = 1.0)
   n5 = max(0, n5 + 4096 - sum of the 16 n)

The reciprocal and the truncation leave the sum of the taps a few tens away from 4096, which
would move a flat area by up to six codes (blank chroma 512 would become 511). Tap 5 (i = 1,
j = 1), one of the four nearest, therefore takes the remainder, so the taps sum to exactly
4096 and a flat window passes unchanged. Over a grid of s1 < s0 and |(u, v)| <= 1 the
remainder lay between -12 and +26 and tap 5 was at least 63 before the correction, so the
max() acts only for register values outside that range.

6.5 Filter
----------

   acc = sum over the 16 taps of n * P      (P = Y[i][j] for luma, C[i][j] for chroma)
   out = min((acc + 2048) >> 12, 1023)

6.6 Multipliers and pipeline
----------------------------

Signed multiplies use radix-4 (modified) Booth recoding with two pipeline stages each
(partial products and a carry-save tree in the first, the final addition in the second).
The lane accepts a new pixel at most every second cycle and returns Y and C together after a
fixed latency. A tag field travels with each pixel unchanged.

7. Temporal stage
=================

7.1 Match and blend
-------------------

The temporal stage blends each output line of field k with the previous field k - 1, which
has the other parity. For line n of a field of parity p, the two previous-field lines on
either side are

   p = 0:  A = max(n - 1, 0),  B = n
   p = 1:  A = n,              B = min(n + 1, L - 1)

and the interpolated previous line is, for x = 0 .. 1919,

   PY[x] = (YA[x] + YB[x] + 1) >> 1        PC[x] = (CA[x] + CB[x] + 1) >> 1

A position outside the line is clamped: for luma to clamp(x, 0, 1919), for chroma to the
nearest position of the same parity (0 or 1 below the line, 1918 or 1919 above it), so that
Cb stays Cb and Cr stays Cr.

The line is matched in blocks of eight pixels, block b covering x = 8b .. 8b + 7. For each
offset o from -8 to +8:

   SAD(o) = sum over x in the block of |Y[x] - PY[x + o]|

The chosen offset o* has the least SAD. Ties go to the offset that comes first in the order
0, -1, +1, -2, +2, ..., -8, +8. The blend factor is

   a = 16 - min(16, SAD(o*) >> 5)     when the field is blended, else 0

and the chroma offset oc is o* with its magnitude rounded down to an even number. Then

   Yout[x] = (Y[x] * (32 - a) + PY[x + o*] * a + 16) >> 5
   Cout[x] = (C[x] * (32 - a) + PC[x + oc] * a + 16) >> 5

7.2 Which fields are blended
----------------------------

Field k is blended when CTRL.BLEND_EN is 1 in the core's configuration, the core has seen
field k - 1 marked complete (by the field complete notice of section 9.4) before the first
line of field k starts, and no break has happened since field k - 1 ended. The first field
after a break, and every field while BLEND_EN is 0, is written without blending, and no
previous-field line is read for it.

7.3 Previous-field store
------------------------

The previous-field store holds three lines of field k - 1 in a ring: line l in slot l mod 3.
A line is 640 words of three pixels. Even words are in u_ram_even and odd words in u_ram_odd,
word j of slot s at address s * 320 + (j >> 1). The core requests each line it needs from
the mem domain in order, one line ahead of use, and marks it present when all 640 words have
arrived. A slot is reused only when no remaining line of the field needs it.

8. Field writer and field control
=================================

8.1 Packing and the write FIFO
------------------------------

Output pixels leave the temporal stage in order of x and are packed three to a 64-bit
word: pixel 3j in bits 19 .. 0, 3j + 1 in bits 39 .. 20, 3j + 2 in bits 59 .. 40, bits 63 .. 60
zero. A line is 640 words, or 40 bursts of 16 words. The packer is cleared at every line
start.

The write FIFO has 32 words of 64 bits (96 pixels), with its storage clocked by core_clk.
The field writer makes words visible to the mem side sixteen at a time: the write pointer
that the mem side sees advances only when a burst's sixteen words are in the FIFO, and
together with it the writer sends a burst command (buffer, line, burst index). At a cut
the writer discards the words of the open burst. The window feed counts every pixel in
flight from issue to packing, and issues a pair only when the FIFO's free words times three,
less the packer's pixels and the pixels in flight, is at least two.

8.2 Buffer choice
-----------------

Fields are kept in six DRAM buffers, three for each parity: buffer 3p + i (i = 0 .. 2) for
parity p. At the start of each frame the core writes into the buffer of its parity that is
neither the newest complete one nor the one on display. The output side keeps the record of
the newest complete and the displayed buffer for each parity, and sends it to the core
whenever it changes and at every output line start. After either side's reset the core
waits for a record before it chooses a buffer, so a core reset never overwrites a field that
the output side still uses. After a vout reset the record is empty, and the core may choose
any buffer of the parity.

8.3 Field sequence in the core
------------------------------

The core counts rows and words from the frame and row start bits of the input FIFO. A word
with the frame start bit begins frame k + 1: if frame k had not received all FRAME_ROWS rows,
its field is cut. Configuration loaded into the core (section 11) takes effect at the next
frame start. When CTRL.ENABLE is 0 in the core's configuration, words are written to the row
store but no line is issued and no field is written.

After the last line of a field has been packed and its last burst made visible, the writer
sends a field end command (buffer, parity). The mem side answers with a field complete
notice once every burst of the field has had its response (section 9.4).

9. DRAM layout and AXI master
=============================

9.1 Layout
----------

Word j of line n of buffer b lies at byte address

   FB_BASE + b * FB_STRIDE + n * 8192 + 8 * j

FB_BASE and FB_STRIDE are multiples of 8 KiB. Bursts are INCR, 16 beats of 8 bytes, and
128-byte aligned, so none crosses a 4 KiB boundary.

9.2 Streams
-----------

.. table:: AXI streams

   ===================  ====  ====================================  ===============================
   Stream               ID    Source of requests                    Data
   ===================  ====  ====================================  ===============================
   Field write          0     burst commands from the field writer  write FIFO, core to mem
   Previous-field read  0     line requests from the core           previous-field FIFO, mem to core
   Output read          1     line requests from the output side    output FIFO, mem to vout
   ===================  ====  ====================================  ===============================

Fixed AXI fields: AxLEN = 15, AxSIZE = 3, AxBURST = INCR, AxCACHE = 0011, AxPROT = 000, WSTRB =
all ones. A write burst is issued when its burst command and its sixteen words are present.
Each read stream keeps at most two bursts outstanding into a 32-word FIFO whose room was
reserved when the AR handshake was made, so RREADY stays high whenever the mem domain is out
of reset, and neither read stream can block the other. Read data is routed by RID. The two
read streams take turns for the AR channel when both have a burst ready. A previous-field
line is requested only for a field whose predecessor is complete, so every write burst of
that line has had its response before the read.

9.3 Errors
----------

A BRESP or RRESP other than OKAY sets STATUS.AXI_ERROR. A write error makes the field
incomplete. Read data with an error is used as it comes.

9.4 Field complete
------------------

The mem side counts the write bursts of each field and their responses. When it takes a
field end command and every earlier burst has had an OKAY response, it sends a field
complete notice (buffer, parity) to the output side and to the core, and counts it in
FIELD_COUNT.

10. Output side
===============

10.1 Raster
-----------

The output is an interlaced raster on vout_clk. A line has 2,200 clocks: clocks 0 .. 1919
carry pixels on active lines, and vout_hsync is high for clocks 2008 .. 2051. A field has
VBLANK blanking lines followed by L active lines, where VBLANK and L come from the vout
configuration taken at the field's first line. vout_vsync is high for the whole first line
of each field, vout_field gives the field's parity for the whole field, and vout_de is high
on active lines for clocks 0 .. 1919. Fields alternate top and bottom, starting with a top
field after reset. vout_data is the blank level whenever vout_de is low. All outputs are
registered.

10.2 Field choice and fetch
---------------------------

At the first clock of each field the output side takes the newest complete field of the
field's parity and records it as displayed. With no complete field of that parity it sends
blank level for the whole field. It fetches line n + 2 while line n plays, and lines 0 and
1 during the blanking lines, into the output buffer of three lines (line l in slot l mod 3,
even words in u_ram_even and odd words in u_ram_odd, as in section 7.3). A pixel whose word
has not arrived when it is due is sent at blank level and sets STATUS.OUT_UNDERRUN.

11. Configuration
=================

The registers are in the cfg domain (Interface specification, section 3). The core, mem and
vout domains each keep their own copy of the registers they use. rst_cfg_n does not touch
these copies. A domain's own reset returns its copy to the reset values and requests a
reload, which arrives a few cycles later whenever the cfg domain holds a valid committed
set.

.. table:: Configuration copies

   ======  ============================================================  ==============================
   Domain  Registers                                                     Takes effect
   ======  ============================================================  ==============================
   core    CTRL.ENABLE, CTRL.BLEND_EN, FRAME_ROWS, STEER_Y, STEER_C      at the next frame start
   mem     FB_BASE, FB_STRIDE                                            at the next burst issued
   vout    FRAME_ROWS, VBLANK                                            at the next field start
   ======  ============================================================  ==============================

A write of 1 to COMMIT copies the written registers into a committed set, which is held
stable, marks the set valid, and raises a load request to each domain. A request is also
raised to a domain whose synchronized loaded flag is low while the set is valid, which is how
a domain reloads after its own reset. rst_cfg_n clears the valid mark, so nothing is loaded
after a cfg reset until the host writes COMMIT again. Each domain, through a two-flop
synchronizer, captures the committed set when it sees the request rise, and makes the capture
its configuration only if the request is still high four cycles later. This keeps a cfg
reset in the middle of a load from being taken as new values. The domain then raises its
acknowledge, and the request falls once all three have acknowledged. While a load is pending,
a further COMMIT is ignored and sets STATUS.COMMIT_IGNORED. A domain whose clock is stopped
keeps the load pending until it runs. CTRL.CORE_RUN is not part of this: it goes straight to
the root gate's enable synchronizer.

12. Memories
============

All ten memories are RM_IHPSG13_1P_1024x64_c2_bm_bist behind the wrapper sram_1024x64, which
ties A_DLY high, the BIST inputs low and the bit mask high, and holds A_MEN low while scan_en
is high. Read data is registered at the wrapper's output with no logic in between, because
clock to A_DOUT is 7.44 ns at the slow corner. The inputs need up to 1.05 ns of hold at the
slow corner.

.. table:: Memories

   ======================  =====  ========  ================================================
   Memory                  Count  Clock     Use
   ======================  =====  ========  ================================================
   Row store               6      core_clk  six input rows, three 128-bit pairs
   Previous-field store    2      core_clk  three lines of the previous field
   Output buffer           2      vout_clk  three output lines
   ======================  =====  ========  ================================================

13. Floorplan
=============

The die is an L: a bounding box W x H with its north-east quarter (W/2 x H/2) notched out
for the DRAM controller. The notch is a hard placement blockage and a routing obstruction on
Metal1 to TopMetal1, and rows, straps and fill stop at its edges. The outline is set for a
utilization of 62% over the L (cells and macros over row area), from the first synthesis's
Liberty area. The south-east quarter must stay at least 2.45 x 0.98 mm to hold the row store
and the band above it. No quarter's standard-cell region is planned above 65%.

.. table:: Use of the quarters

   ==========  =======================================================================================
   Quarter     Contents
   ==========  =======================================================================================
   South-east  Row store: three columns, one per pair, each an R0 memory above an MX memory, their pins
               facing a shared 210 um channel that opens west to the window feed and the input FIFO. The
               256-bit read bus is formed in the channel, and no Metal5 strap runs in it. A 60 um band
               under the notch carries the AXI write-channel pins west.
   South-west  Window feed at the east side, lane 0 and lane 1 to its west, the temporal stage and
               field writer toward the notch corner, output registers and registers along the south edge.
   North-west  Video-in logic along the west edge. A 2 x 2 memory block against the north edge with a
               shared west-east channel: the output buffer pair in the west column, the previous-field
               pair in the east column. The AXI master and the mem-domain FIFOs between that block and
               the notch.
   ==========  =======================================================================================

Video in is on the west edge of the north-west quarter. AXI pins lie on both notch edges
within 0.8 mm of the inner corner, read channels on the west edge and write channels on the
south edge. Video out, the register port, the test port, the clocks and the resets are on the
south edge of the south-west quarter. Signals route on Metal1 to Metal5. Metal5 straps run
west to east and TopMetal1 straps south to north, and the block's supply pins are its
TopMetal1 straps. TopMetal2 belongs to the chip.

14. Test
========

All flops are scan flops (sg13g2_sdfrbp_1) in 16 chains, balanced to within 10% of each other
and stitched by placement. A chain stays in one domain where it can and has a lockup latch
(sg13g2_dllrq_1) where it crosses between domain roots. No chain ends on the first stage of a
synchronizer. Every chain starts and ends in a flop on the cfg_clk tree beside the test port,
behind a lockup latch. In test mode the reset synchronizers pass rst_cfg_n, the root gate is
held open and the memories are disabled. Functional ports carry no test data in shift.
scan_out is 0 in func.

15. Units
=========

.. table:: Units

   ================  ======  ===============================================================
   Unit              Domain  Function
   ================  ======  ===============================================================
   vin_capture       vin     input registers, frame and row marks, overflow drop
   chroma_halfband   vin     half-band filter on Cb and Cr
   row_store         core    six-slot ring in three SRAM pairs, write and read ports
   window_feed       core    line start, read schedule, windows for the lanes
   field_control     core    row, line and field counters, buffer choice, blend decision
   steer_lane        core    gradients, tensor, steering, taps, filter (LANES copies)
   temporal_blend    core    interpolated previous line, match, blend
   prev_field_store  core    three previous-field lines and their requests
   field_writer      core    packing, write FIFO commit, burst and field end commands
   axi_master        mem     three streams, bursts, credits, responses, field complete
   output_fetch      vout    line requests, output buffer
   output_timing     vout    interlaced raster and output registers
   cfg_regs          cfg     register file, status, configuration loads
   clock_control     core    input clock monitor, root gate enable
   ================  ======  ===============================================================

SRAMs, clock gates, test clock muxes, synchronizers and reset synchronizers sit behind the
wrappers sram_1024x64, clock_gate, clock_mux, sync_2ff and reset_sync. Every asynchronous FIFO
is an async_fifo with Gray pointers and the flush handshake of section 3.2.
