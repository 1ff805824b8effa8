======================================
ladyfish_dnc interface specification
======================================

1. Ports
========

ladyfish_dnc has five clock domains, each with its own clock and reset port. Every input is
sampled on the rising edge of its clock and every output changes after the rising edge of
its clock. Resets are active low and asynchronous. The ports are listed in the table below.

.. table:: Ports

   ==============  =====  ===  ========  ==========================================================
   Port            Width  Dir  Clock     Function
   ==============  =====  ===  ========  ==========================================================
   core_clk        1      in             core clock, 108 MHz
   vin_clk         1      in             input video clock, forwarded with the data
   vout_clk        1      in             output video clock
   mem_clk         1      in             AXI clock
   cfg_clk         1      in             register port clock, scan shift clock
   rst_core_n      1      in             core domain reset
   rst_vin_n       1      in             input domain reset
   rst_vout_n      1      in             output domain reset
   rst_mem_n       1      in             AXI domain reset, the link's ARESETn
   rst_cfg_n       1      in             register domain reset
   vin_data        160    in   vin_clk   eight pixels {C, Y}, pixel 0 in bits 19 .. 0
   vin_valid       1      in   vin_clk   vin_data holds a word
   vin_sof         1      in   vin_clk   first word of a frame
   vin_sol         1      in   vin_clk   first word of a row
   vout_data       20     out  vout_clk  one pixel {C, Y}, blank level when vout_de is low
   vout_de         1      out  vout_clk  active pixel
   vout_hsync      1      out  vout_clk  line sync
   vout_vsync      1      out  vout_clk  first line of each field
   vout_field      1      out  vout_clk  0 for a top field, 1 for a bottom field
   axi_awid        2      out  mem_clk   write ID, always 0
   axi_awaddr      32     out  mem_clk   write burst address
   axi_awlen       8      out  mem_clk   always 15
   axi_awsize      3      out  mem_clk   always 3
   axi_awburst     2      out  mem_clk   always INCR
   axi_awcache     4      out  mem_clk   always 0011
   axi_awprot      3      out  mem_clk   always 000
   axi_awvalid     1      out  mem_clk   write address valid
   axi_awready     1      in   mem_clk   write address ready
   axi_wdata       64     out  mem_clk   write data
   axi_wstrb       8      out  mem_clk   always all ones
   axi_wlast       1      out  mem_clk   last beat of a burst
   axi_wvalid      1      out  mem_clk   write data valid
   axi_wready      1      in   mem_clk   write data ready
   axi_bid         2      in   mem_clk   write response ID, not used
   axi_bresp       2      in   mem_clk   write response
   axi_bvalid      1      in   mem_clk   write response valid
   axi_bready      1      out  mem_clk   write response ready
   axi_arid        2      out  mem_clk   read ID, 0 for the previous field, 1 for output
   axi_araddr      32     out  mem_clk   read burst address
   axi_arlen       8      out  mem_clk   always 15
   axi_arsize      3      out  mem_clk   always 3
   axi_arburst     2      out  mem_clk   always INCR
   axi_arcache     4      out  mem_clk   always 0011
   axi_arprot      3      out  mem_clk   always 000
   axi_arvalid     1      out  mem_clk   read address valid
   axi_arready     1      in   mem_clk   read address ready
   axi_rid         2      in   mem_clk   read data ID
   axi_rdata       64     in   mem_clk   read data
   axi_rresp       2      in   mem_clk   read response
   axi_rlast       1      in   mem_clk   last beat of a burst
   axi_rvalid      1      in   mem_clk   read data valid
   axi_rready      1      out  mem_clk   read data ready
   cfg_req         1      in   cfg_clk   register request, held until cfg_ack
   cfg_we          1      in   cfg_clk   1 for a write
   cfg_addr        8      in   cfg_clk   byte address of a 32-bit register
   cfg_wdata       32     in   cfg_clk   write data
   cfg_ack         1      out  cfg_clk   one-cycle acknowledge
   cfg_rdata       32     out  cfg_clk   read data, valid with cfg_ack
   test_mode       1      in             1 in scan shift and capture, 0 in functional use
   scan_en         1      in   cfg_clk   scan shift enable
   scan_in         16     in   cfg_clk   scan chain inputs
   scan_out        16     out  cfg_clk   scan chain outputs, 0 in functional use
   ==============  =====  ===  ========  ==========================================================

2. Video timing
===============

2.1 Input
---------

A word is a vin_clk cycle with vin_valid = 1. It carries eight pixels of one row, and
vin_sof and vin_sol count only on words. A row is 480 words, from a word with vin_sol to
word 479. A frame starts with a word that has vin_sof, which is word 0 of row 0 and also
starts that row, and has FRAME_ROWS rows. vin_valid may be low between any two words. The
stall margins of the specification (section 13) assume a row period of at least 550
vin_clk cycles with LANES = 2 and 1,100 with LANES = 1, which are the 2160p59.94 and 2160p30
rasters.

The next frame's vin_sof must follow the first word of row FRAME_ROWS - 1 by the least gap
of the specification (section 5.5), or the frame's field is dropped. Rows and words beyond
the frame, and short rows, are handled as the specification states (sections 4.1 and 5.2).
Input is accepted from the first vin_sof after a vin reset, a vin_clk stop or an overflow.

2.2 Output
----------

Clocks of an output line at the pins are numbered 0 to 2199, clock 0 being the first clock
of vout_de on an active line. A field has VBLANK blanking lines and then L = FRAME_ROWS / 4
active lines, VBLANK + L lines in all, with VBLANK and FRAME_ROWS taken from the vout
configuration at the field's first clock. The reset values give 22 + 540 = 562 lines a
field. Active line n of a field (line VBLANK + n) carries line n of the field shown, and
pixel x of that line is on clock x. The pins behave as the table below gives.

.. table:: Output timing

   ==========  ====================================================================================
   Pin         Behavior
   ==========  ====================================================================================
   vout_de     high on clocks 0 .. 1919 of active lines, low on every other clock
   vout_hsync  high on clocks 2008 .. 2051 of every line (44 clocks)
   vout_vsync  high on clocks 0 .. 2199 of the first line of each field
   vout_field  0 in a top field and 1 in a bottom field, changing at clock 0 of the first line
   vout_data   the pixel on active clocks, and the blank level (Y 64, C 512) when vout_de is low,
               in a field with nothing to show, and on a pixel whose word has not arrived
   ==========  ====================================================================================

Fields alternate top and bottom. While rst_vout_n is asserted vout_data is the blank level
and the other outputs are 0. The outputs stay so after the release while the raster waits
for the vout configuration copy (specification, section 11). The raster starts at line 0 of
a top field on the edge after the copy is loaded, and the pins show clock 0 of that line
three edges later. Edges are counted from the rise of rst_vout_n, and the vout domain
first samples the load request on the third. The start falls as follows:

* If the load request is already high when rst_vout_n rises, the copy is loaded on the
  ninth edge, the raster starts on the tenth and the pins show clock 0 on the thirteenth.
  The request is high then if COMMIT was taken while rst_vout_n was asserted, at least one
  cfg_clk edge before its rise, or if the committed set was valid and rst_vout_n was
  asserted for at least five cfg_clk cycles.
* If the request rises later, the copy is loaded on the seventh edge after the rise and
  the raster starts on the eighth (one edge later when the rise is close to an edge).
* If no committed set is valid (STATUS.CONFIG_VALID = 0), the raster starts on the fifth
  edge with the reset values, and the pins show clock 0 on the eighth. A cfg reset during
  the wait starts it on the third edge after rst_cfg_n falls (fourth when the fall is
  close to an edge).

The output shows blank fields after the release until a new field completes. With
VBLANK = 0 in the vout copy the field has no blanking line and vout_vsync marks active
line 0, but the register clamps VBLANK to at least 1 at COMMIT.

3. AXI usage
============

3.1 Fixed fields and IDs
------------------------

The master issues INCR bursts of 16 beats of 8 bytes with the fixed fields listed in section 1.
The port has no AxLOCK, AxQOS, AxREGION or AxUSER signals, so the controller sees normal
accesses. Addresses are 128-byte aligned, and no burst crosses a 4 KiB boundary. The address
of each word is given in the specification, section 9.1. The IDs are used as the table
below shows.

.. table:: AXI IDs

   ===================  ======  ===================================================
   Stream               ID      Rule
   ===================  ======  ===================================================
   Field write          AWID 0  every write, so B responses return in burst order
   Previous-field read  ARID 0  RID other than 1 is routed to this stream
   Output read          ARID 1  RID 1 is routed to this stream
   ===================  ======  ===================================================

BID is not used. The controller must return RID equal to the ARID of the burst.

3.2 Bursts and ordering
-----------------------

AWVALID, WVALID and ARVALID are held with their payload until the matching READY. The W
beats of a burst follow its AW in the same order of bursts, and may come before, with or
after the AW handshake. The next AW is issued only after the previous AW handshake and
once the previous burst's last beat is on the W channel. At most 8 write bursts are
outstanding (AW issued, B not yet received). Each read stream has at most two bursts
outstanding, four in all.

BREADY and RREADY are high whenever the mem domain is out of reset. Read data of one ID
must return in the order of its bursts, as AXI requires. Beats of ID 0 and ID 1 may be
interleaved at any beat. A BRESP or RRESP other than OKAY sets STATUS.AXI_ERROR, and its
effect on the field is given in the specification, section 9.5.

3.3 mem_clk stop and rst_mem_n
------------------------------

While mem_clk is stopped the AXI outputs hold their values, and a transfer whose handshake
has not completed stays pending. When the clock returns the master continues from the same
state, so no transfer is lost or repeated.

rst_mem_n is the link's ARESETn, and the DRAM controller's port must be reset with it. Its
assertion drives AWVALID, WVALID, ARVALID, BREADY and RREADY low at once, and AWADDR, ARADDR,
ARID, WDATA and WLAST to 0. Outstanding transactions are abandoned. BREADY and RREADY rise on
the first mem_clk edge after the synchronized release, which is the third edge after
rst_mem_n rises. A stream issues no AW or AR until its FIFOs have finished the flush
handshake with the core or vout side, so output reads restart even while core_clk is
stopped.

4. Register port
================

The host raises cfg_req with cfg_we, cfg_addr and cfg_wdata, and holds them until it samples
cfg_ack high. The block takes the request at the first cfg_clk edge at which cfg_req is high
and the port is idle, performs the access at that edge, and drives cfg_ack high for the one
cycle that follows, with cfg_rdata valid in the same cycle. For a write, cfg_rdata is 0. A
read returns the register as it stood before that edge. The host lowers cfg_req in the cycle
after it samples cfg_ack. The port takes the next request only after it has seen cfg_req
low at one edge, so an access takes at least three cfg_clk cycles. All eight bits of
cfg_addr are decoded. An address that no register uses, which includes every address that
is not a multiple of 4, reads 0 and ignores writes.

While rst_cfg_n is asserted, and until two cfg_clk edges after its release, cfg_ack stays
low and no request is taken. A request that is high then is taken on the third edge after
the release, and cfg_ack follows in the next cycle.

5. Registers
============

The registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes.
The map is given in the table below.

.. table:: Registers

   =======  ===========  ======  ==========  ===========================================================
   Address  Name         Access  Reset       Fields
   =======  ===========  ======  ==========  ===========================================================
   0x00     ID           RO      0x4C460001  block identifier and version
   0x04     CTRL         RW      0x00000006  [0] ENABLE, [1] BLEND_EN, [2] CORE_RUN
   0x08     FRAME_ROWS   RW      0x00000870  [11:2] rows per input frame, a multiple of 4
   0x0C     FB_BASE      RW      0x00000000  [31:13] address of buffer 0
   0x10     FB_STRIDE    RW      0x00438000  [31:13] distance between buffers
   0x14     STEER_Y      RW      0x00003040  [7:0] S0 and [15:8] S1 for luma
   0x18     STEER_C      RW      0x00002060  [7:0] S0 and [15:8] S1 for chroma
   0x1C     VBLANK       RW      0x00000016  [9:0] output blanking lines per field
   0x20     STATUS       RW1C    0x00000200  sticky [0] VIN_OVERFLOW, [1] FIELD_DROPPED, [2] AXI_ERROR,
                                             [3] OUT_UNDERRUN, [4] VIN_LOST, [5] COMMIT_IGNORED,
                                             live [8] COMMIT_PENDING, [9] CORE_RUNNING,
                                             [10] CONFIG_VALID
   0x24     COMMIT       WO      0x00000000  write [0] = 1 to load the configuration into the domains
   0x28     FIELD_COUNT  RO      0x00000000  [15:0] fields completed, counted in the cfg domain
   =======  ===========  ======  ==========  ===========================================================

CTRL.ENABLE starts field production in the core. CTRL.BLEND_EN allows temporal blending.
CTRL.CORE_RUN opens the core root gate. It is not part of the configuration load and acts
directly (specification, section 3.4). The other registers, apart from STATUS, COMMIT and
FIELD_COUNT, reach the domains only through COMMIT (specification, section 11), and read
back the value written, not the value loaded.

FRAME_ROWS holds the row count itself, with bits 1 .. 0 always 0. At COMMIT the count is
limited to 4 .. 2160, so 0 gives 4 and any value above 2160 gives 2160. VBLANK 0 is taken
as 1.

A write of 1 to a STATUS sticky bit clears it, and live bits ignore writes.
STATUS.COMMIT_PENDING is 1 from a taken COMMIT, or a domain's reload, until every domain has
acknowledged the load and the acknowledges have fallen again. STATUS.CORE_RUNNING shows the
root gate's synchronized enable, two cfg_clk edges late, and reads 1 after reset because
CTRL.CORE_RUN resets to 1. Its synchronizer restarts with the cfg domain, so reads taken at
the third and fourth cfg_clk edges after rst_cfg_n is released, the first two edges that
can take a request, still see it as 0. Reads from the fifth edge on see 1. STATUS.CONFIG_VALID is 1 once a COMMIT has been taken since the
last cfg reset. A read of COMMIT returns 0. FIELD_COUNT counts field complete notices and wraps at 16 bits. A reset of
the mem domain, of any length, never counts as a notice (specification, section 3.1).

6. Requests that meet
=====================

Where two requests can meet on one register, port or resource, the outcome is given in the
table below, or the table states that the order is free.

.. table:: Outcomes

   +----------------------------------------------+----------------------------------------------------+
   | Requests                                     | Outcome                                            |
   +==============================================+====================================================+
   | A STATUS sticky bit is set by the hardware   | The set wins, and the bit reads 1.                 |
   | in the cycle in which a host write of 1      |                                                    |
   | clears it                                    |                                                    |
   +----------------------------------------------+----------------------------------------------------+
   | A read of STATUS or FIELD_COUNT in the cycle | The read returns the value before the update, and  |
   | in which the hardware updates it             | the update is kept.                                |
   +----------------------------------------------+----------------------------------------------------+
   | COMMIT while a load or a domain's reload is  | The COMMIT is ignored and STATUS.COMMIT_IGNORED is |
   | pending                                      | set. The registers keep the values written, and a  |
   |                                              | later COMMIT takes them.                           |
   +----------------------------------------------+----------------------------------------------------+
   | COMMIT while a domain's clock is stopped     | The other domains take the new set. The load of    |
   |                                              | the stopped domain stays pending, and so does      |
   |                                              | COMMIT_PENDING, until its clock runs.              |
   +----------------------------------------------+----------------------------------------------------+
   | rst_cfg_n during a load                      | Each domain keeps its old copy or takes the whole  |
   |                                              | new set, never a mix. A domain whose request falls |
   |                                              | within four of its cycles after the rise keeps its |
   |                                              | old copy.                                          |
   +----------------------------------------------+----------------------------------------------------+
   | A CTRL write that changes CORE_RUN           | The root gate changes on the third core_clk edge   |
   |                                              | after the cfg_clk edge of the write.               |
   |                                              | STATUS.CORE_RUNNING follows two cfg_clk edges      |
   |                                              | later.                                             |
   +----------------------------------------------+----------------------------------------------------+
   | A CTRL write with the same CORE_RUN value    | The gate does not change.                          |
   +----------------------------------------------+----------------------------------------------------+
   | rst_core_n while CORE_RUN is 0               | The gate is open while the reset is asserted and   |
   |                                              | closes again within five core_clk edges of the     |
   |                                              | release, after the core has left reset.            |
   +----------------------------------------------+----------------------------------------------------+
   | A configuration load that arrives in the     | The core applies it at the next frame start, the   |
   | middle of a frame, field or line             | mem side to every burst whose address is set from  |
   |                                              | the third mem_clk edge after the load, and the     |
   |                                              | output side at the next field start.               |
   +----------------------------------------------+----------------------------------------------------+
   | Both read streams have a burst ready         | They take turns on AR. Each stream has its own     |
   |                                              | reserved room, RREADY stays high, and the R beats  |
   |                                              | of the two IDs may interleave freely.              |
   +----------------------------------------------+----------------------------------------------------+
   | AW and W of one write burst                  | The order is free. W may run ahead of AW.          |
   +----------------------------------------------+----------------------------------------------------+
   | A FIFO flush against a transfer in progress  | Transfers already committed finish, and the rest   |
   |                                              | is dropped. A write burst that has been issued     |
   |                                              | sends all 16 beats. Read beats of a flushed stream |
   |                                              | are taken with RREADY high and dropped.            |
   +----------------------------------------------+----------------------------------------------------+
   | rst_core_n while the mem side sends a burst  | The remaining beats are sent with stale data to    |
   |                                              | the buffer of the cut field, or of a field that    |
   |                                              | has ended and waits for its responses. Neither is  |
   |                                              | ever shown.                                        |
   +----------------------------------------------+----------------------------------------------------+
   | A register request in the first cycles after | It is not taken at the first two cfg_clk edges     |
   | rst_cfg_n is released                        | after the release, and is taken on the third.      |
   +----------------------------------------------+----------------------------------------------------+
   | vin_sof while a field is running, with the   | The new frame waits, and its field starts when the |
   | frame before it complete in the core         | running field ends. A field still running when the |
   |                                              | second frame after its own starts is cut.          |
   +----------------------------------------------+----------------------------------------------------+
   | vin_sof before the frame before it is        | That frame ends early. This is a break, and the    |
   | complete in the core                         | frame's field is cut if it is running.             |
   +----------------------------------------------+----------------------------------------------------+
   | vin_sof in the cycle in which the input FIFO | The vin_sof word is accepted and starts the next   |
   | overflows                                    | frame. If the FIFO is still full when the word     |
   |                                              | reaches it, the word is dropped as a new overflow, |
   |                                              | and its frame is dropped up to the next vin_sof    |
   |                                              | (specification, section 4.3).                      |
   +----------------------------------------------+----------------------------------------------------+
   | A field complete notice at the vout_clk edge | The field choice uses the record as it stood       |
   | that starts an output field                  | before that edge. The new field is shown from the  |
   |                                              | next field of its parity.                          |
   +----------------------------------------------+----------------------------------------------------+
   | rst_mem_n shortly after the B response that  | Asserted within 3 mem_clk cycles after the last    |
   | completes a field                            | response's handshake, it loses every notice of the |
   |                                              | field, which stays in DRAM but is neither counted  |
   |                                              | nor shown. Asserted later, it loses the notice of  |
   |                                              | each receiver that has not taken it yet. After     |
   |                                              | those 3 cycles the core takes its notice within    |
   |                                              | 47 ns (5 core_clk periods), the output side within |
   |                                              | 68 ns (5 vout_clk periods) and FIELD_COUNT within  |
   |                                              | 200 ns (5 cfg_clk periods). The field can then be  |
   |                                              | shown but not counted, or neither shown nor        |
   |                                              | counted. A later reset changes nothing.            |
   +----------------------------------------------+----------------------------------------------------+
   | rst_core_n shortly before or after the B     | A field whose last response is taken before the    |
   | response that completes a field              | assertion completes and is counted and shown as    |
   |                                              | usual. One whose last response is taken on the     |
   |                                              | second mem_clk edge after the assertion or later   |
   |                                              | never completes: it is not counted, the output     |
   |                                              | keeps showing the older field of its parity, and   |
   |                                              | its buffer may be written again. On the first edge |
   |                                              | either can happen. After the reset the core takes  |
   |                                              | frames as the specification states (section 8.3),  |
   |                                              | so no frame is written to the buffer of a complete |
   |                                              | field while the output side shows it or may still  |
   |                                              | take it.                                           |
   +----------------------------------------------+----------------------------------------------------+
   | Resets of several domains, asserted or       | The order is free. Each FIFO restarts once both of |
   | released together or in any order            | its sides are out of reset and have finished the   |
   |                                              | flush handshake.                                   |
   +----------------------------------------------+----------------------------------------------------+
   | rst_vin_n and a vin_clk stop                 | The order is free. The vin domain stays in reset   |
   |                                              | until both have ended.                             |
   +----------------------------------------------+----------------------------------------------------+
