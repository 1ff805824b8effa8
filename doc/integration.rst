==================================
ladyfish_dnc integration notes
==================================

1. Block
========

ladyfish_dnc is one flat hard block on IHP SG13G2. It contains ten 1024 x 64 SRAMs, runs
on five mutually asynchronous clocks and has an L-shaped outline whose north-east quarter is
left to the DRAM controller. A measured figure names the run that gave it, numbered as in
the project's run table.

1.1 Outline
-----------

The outline is a bounding box of W x H with its north-east quarter (W/2 x H/2) notched
out. Inside the block the notch is a placement blockage and a routing obstruction on Metal1
to TopMetal1, and rows, straps and fill stop at its edges. The core is inset by 9.60 um on
the west and east sides and by 7.56 um on the south and north sides.

The outline was fixed at RTL freeze at W = 5000 um and H = 2740.48 um, 16 rows (60.48 um)
taller than the trial outline of 5000 x 2680 um. The cells at freeze fill 63.4% of the trial
L. Layout, timing and clock figures in these notes are those of run 21, the routed layout at
the fixed outline, whose placement, clock trees and routing run 25 and the release sign-off
run 26 rebuilt unchanged (run 25's routed repair added 9 buffers for capacitance); drop,
power and sign-off slack figures are those of run 26. The two
outlines are compared in the table below.

.. table:: Outlines

   ==============================  =========================  =========================
   Figure                          Trial (runs 10 to 12)      Fixed (runs 21 and 22)
   ==============================  =========================  =========================
   W x H                           5000 x 2680 um             5000 x 2740.48 um
   Notch (W/2 x H/2)               2500 x 1340 um             2500 x 1370.24 um
   Bounding-box area               13.400 mm2                 13.702 mm2
   Area of the L                   10.050 mm2                 10.277 mm2
   Utilization over the L          63.4% (floorplan check)    62.4% (floorplan check)
   ==============================  =========================  =========================

The locked die-area goal is 13,675,000 to 13,730,000 um2.

Release 1.1 is a functional ECO of this layout (section 8). Its outline, pins, clock trees
and the place of every cell that it keeps are those of release 1.0, so the figures of these
notes hold for both releases except where section 8 gives another.

1.2 Signal pins
---------------

The signal pins lie on four edges. Video in is on the west edge of the north-west quarter,
the AXI read and write channels are on the two inner edges of the notch within 800 um of its
corner, and every other pin is on the south edge of the south-west quarter. Each pin is
1 um deep and as wide as its layer's minimum width. The pins of a group are spread evenly
over its span and snapped to the layer's tracks, in the order of the table (south to north
or west to east, each bus from bit 0 up). Pins on the notch's edges are set back from the
edge by the layer's minimum spacing, because the notch's obstruction begins at the edge.

The spans follow W and H, so the rules below hold for both outlines. The last two columns
give the spans for H = 2680 um and H = 2740.48 um, with W = 5000 um in both.

.. table:: Signal pins by edge

   ================================  ====  ===================  ======  =====================  ===================  ===================
   Group, in pin order               Pins  Edge                 Layer   Span (um)              H = 2680             H = 2740.48
   ================================  ====  ===================  ======  =====================  ===================  ===================
   vin_sol, vin_sof, vin_valid,      163   west                 Metal3  x = 0,                 y 1360 to 2660       y 1390.24 to
   vin_data                                                             y H/2 + 20 to H - 20                        2720.48
   axi_ar*, then axi_r*              127   notch, west edge,    Metal3  x = W/2,               y 1360 to 2140       y 1390.24 to
                                           northward                    y H/2 + 20 to                               2170.24
                                                                        H/2 + 800
   axi_aw*, then axi_w*, then        137   notch, south edge,   Metal2  y = H/2,               x 2520 to 3300,      x 2520 to 3300,
   axi_b*                                  eastward                     x W/2 + 20 to          y 1340               y 1370.24
                                                                        W/2 + 800
   cfg_req, cfg_we, cfg_addr,        75    south                Metal2  y = 0,                 x 100 to 900         x 100 to 900
   cfg_wdata, cfg_ack, cfg_rdata                                        x 0.04 to 0.36 of W/2
   vout_de, vout_hsync, vout_vsync,  24    south                Metal2  x 0.38 to 0.50 of W/2  x 950 to 1250        x 950 to 1250
   vout_field, vout_data
   test_mode, scan_en, scan_in,      34    south                Metal2  x 0.52 to 0.70 of W/2  x 1300 to 1750       x 1300 to 1750
   scan_out
   rst_cfg_n, rst_vin_n,             5     south                Metal2  x 0.72 to 0.80 of W/2  x 1800 to 2000       x 1800 to 2000
   rst_vout_n, rst_mem_n,
   rst_core_n
   cfg_clk, vin_clk, vout_clk,       5     south                Metal2  x 0.84 to 0.90 of W/2  x 2100 to 2250       x 2100 to 2250
   mem_clk, core_clk
   ================================  ====  ===================  ======  =====================  ===================  ===================

Within the AXI groups each channel begins with its handshake. The read group runs northward
in the order axi_arvalid, axi_arready, axi_arid, axi_araddr, axi_arlen, axi_arsize,
axi_arburst, axi_arcache, axi_arprot, axi_rvalid, axi_rready, axi_rid, axi_rlast, axi_rresp
and axi_rdata. The write group runs eastward in the order axi_awvalid, axi_awready,
axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
axi_wvalid, axi_wready, axi_wlast, axi_wstrb, axi_wdata, axi_bvalid, axi_bready, axi_bid and
axi_bresp. The final outline moves the video-in pins and both AXI groups 30.24 um north and
leaves the south edge as it is.

2. Supply
=========

2.1 Grid of the block
---------------------

The block has one supply domain, VDD and VSS. Its supply pins are its TopMetal1 straps,
and TopMetal2 belongs to the chip. The layers of the grid are listed in the table below.

.. table:: Supply grid

   ======================  ==============  ==========  ==============================  =========================================
   Layer                   Direction       Width (um)  Pitch (um)                      Use
   ======================  ==============  ==========  ==============================  =========================================
   Metal1                  west to east    0.44        3.78 (one row)                  rails on the cell rows
   Metal5                  west to east    2.20        226.80 (60 rows) a VDD and VSS  straps of the standard-cell area, none in
                                                       pair, 1.58 spacing in the pair  the 210 um row-store channel
   Metal5 over memories    west to east    2.20        40.00                           joins the memories' Metal4 supply pins
   TopMetal1               south to north  2.20        75.60 a net, VDD and VSS        supply pins of the block
                                                       centres 37.80 apart
   ======================  ==============  ==========  ==============================  =========================================

In run 21 there are 66 TopMetal1 straps of each net, from x = 23.2 um (VSS) and
x = 61.0 um (VDD) to the east edge. Straps in the west half run the full height of the core.
Straps in the east half stop one TopMetal1 spacing (1.64 um) short of the notch.

2.2 What the chip must provide
------------------------------

The drop analysis of sign-off run 26 fed each rail wherever a chip TopMetal2 strap was
taken to cross one of its TopMetal1 straps. The chip's straps were assumed to run west to
east at a 100 um pitch, at y = 50, 150, 250 um and so on, which gave 1,353 feed points a net
at the fixed outline. The chip must therefore connect TopMetal2 to every TopMetal1 strap of
each net at least every 100 um along the strap, over both arms of the L.

2.3 Drop budget
---------------

The specification limits the static drop to 3% of the supply on each rail. Drops in the
block and in the chip's grid add, so the limit is shared between the two levels, and the
chip's drop from its supply to the TopMetal2 feed points must stay within what the block
leaves. Run 26 computed the block's drop at the typical corner (1.20 V) with the power of the
workload run of the testbench, 190.2 mW (about 159 mA). The share left to the chip is given
in the table below.

.. table:: Static drop per rail

   ====  ========================  ===============  =======================
   Rail  Block drop (run 26)       Limit            Left to the chip
   ====  ========================  ===============  =======================
   VDD   0.083% (0.996 mV)         3% (36 mV)       2.92% (35.0 mV)
   VSS   0.11% (1.33 mV)           3% (36 mV)       2.89% (34.7 mV)
   ====  ========================  ===============  =======================

3. Clocks
=========

The core_clk, vin_clk, vout_clk and mem_clk pins each drive a test clock mux, which selects
cfg_clk in test mode. The clock trees were measured by the clock report of run 21 at the
slow corner, on the routed and extracted layout, as the table below shows. The targets are 2.6 ns of insertion
for core_clk, 2.7 ns for the other clocks and 0.6 ns of skew within each domain.

.. table:: Clocks

   ========  =========================  ==================  ======  =========  ======  ===================================
   Clock     Source                     Frequency           Sinks   Insertion  Skew    Stops
                                                                    (ns)       (ns)
   ========  =========================  ==================  ======  =========  ======  ===================================
   core_clk  chip clock generator       108 MHz             21,544  2.009      0.217   at its root gate inside the block
   vin_clk   video receiver, forwarded  74.25 / 74.176 MHz  1,649   1.547      0.124   on loss of signal
             with the data
   vout_clk  output video clock,        74.25 / 74.176 MHz  891     1.798      0.069   never
             genlocked
   mem_clk   DRAM controller            100 MHz             5,093   1.808      0.163   during recalibration
   cfg_clk   register host              25 MHz              339     2.394      0.093   never
   cfg_clk   tester, every flop in      25 MHz              29,516  2.394      0.457   --
   (shift)   shift                                                  (max)
   ========  =========================  ==================  ======  =========  ======  ===================================

The port budgets of section 5 count from the mean arrival of each clock at the block's
port registers. A chip path that meets the block at its pins must therefore count the
insertion above when the chip balances that clock with the logic at the other end of the
interface. The exception is video in, whose budget counts from the vin_clk pin.

Three clocks stop. vin_clk and mem_clk may stop at their pins. core_clk is stopped only at
the root gate inside the block, by the host's write of CTRL.CORE_RUN, and the core_clk pin
must keep running, because the input clock monitor and the gate's enable synchronizer work
on the ungated clock. vout_clk and cfg_clk never stop in functional use. The effect and bound
of each stop are given in the ladyfish_dnc reset and clock-stop note.

4. Resets
=========

Each domain has an active-low reset port. A reset is asserted asynchronously, with or without
a running clock, and its release is synchronized by two flops in its own domain. The core
reset passes a third stage that feeds eight unit reset trees, so the core leaves reset one
core_clk edge after the other domains would. Resets may be asserted and released in any
order. Their release and the port state while they are asserted are given in the table below.

.. table:: Resets

   ==========  ======  ==========================  ====================================================
   Reset       Domain  First active edge after     Ports while asserted
                       the pin rises
   ==========  ======  ==========================  ====================================================
   rst_core_n  core    fourth core_clk edge        no port of its own
   rst_vin_n   vin     third vin_clk edge          input ignored until the first vin_sof after release
   rst_vout_n  vout    third vout_clk edge         vout_data at blank level, other outputs 0
   rst_mem_n   mem     third mem_clk edge          AXI valids and readies 0, AWADDR, ARADDR, ARID,
                                                   WDATA and WLAST 0
   rst_cfg_n   cfg     third cfg_clk edge          cfg_ack 0, no request taken
   ==========  ======  ==========================  ====================================================

A release close to a clock edge can take one edge more. The chip must meet these conditions:

* rst_mem_n is the AXI link's ARESETn. The DRAM controller's AXI port must be reset with it,
  asserted and released together, because the master abandons its outstanding bursts on
  reset and a controller that kept them would end bursts on the wrong beat and return stale
  responses.
* A domain leaves reset only once its clock runs. A reset released while vin_clk is stopped
  holds the vin domain in reset until the clock returns.
* In test mode every reset synchronizer passes rst_cfg_n to its domain. The tester must
  release every reset before the first shift edge and hold rst_cfg_n high through the shift.

The paths from the reset pins are bounded to 9.259 ns inside the block, without a hold
check.

5. Port budgets
===============

The constraints give the budgets below. Each counts from the mean arrival of the clock at
the block's port registers, except video in, which counts from the vin_clk pin because the
receiver forwards the clock with the data. For an input, the maximum and minimum are the
latest and earliest arrival that the chip may give after the clock edge. For an output, the
maximum is the time that the chip needs before the next edge and the minimum its hold
requirement. Every input is taken as driven by sg13g2_buf_4 and every output as loaded with
20 fF.

.. table:: Port budgets

   =====================  ====================================  ========  ===============  ===============
   Interface              Ports                                 Clock     Input max / min  Output max /
                                                                          (ns)             min (ns)
   =====================  ====================================  ========  ===============  ===============
   Video in               vin_data, vin_valid, vin_sof,         vin_clk   5.4 / 1.0        --
                          vin_sol                               (pin)
   Video out              vout_data, vout_de, vout_hsync,       vout_clk  --               4.7 / 0.0
                          vout_vsync, vout_field
   AXI4 master            axi_*                                 mem_clk   4.0 / 0.0        4.0 / 0.0
   Register port          cfg_req, cfg_we, cfg_addr,            cfg_clk   20.0 / 0.0       20.0 / 0.0
                          cfg_wdata, cfg_ack, cfg_rdata
   Test port, shift       scan_in, scan_out                     cfg_clk   20.0 / 0.0       20.0 / 0.0
   Other ports, shift     every functional port                 cfg_clk   20.0 / 0.0       20.0 / 0.0
   scan_in, func          scan_in                               none      9.259 max, no    --
                                                                          hold check
   Resets                 rst_core_n, rst_vin_n, rst_vout_n,    none      9.259 max, no    --
                          rst_mem_n, rst_cfg_n                            hold check
   =====================  ====================================  ========  ===============  ===============

In shift, the tester holds the functional inputs and ignores the functional outputs.
test_mode is static, 0 in func and 1 in shift. With these budgets, sign-off run 26 gave a
worst setup slack of +0.321 ns (recovery included) and a worst hold slack of +0.056 ns over
both modes and all corners.

6. Test mode
============

In functional use test_mode and scan_en must be held at 0, and scan_out is then 0. The
functional constraints drop hold on scan paths through a lockup latch only between two
different asynchronous clocks, as for every other crossing. For shift both are 1. Every domain root then selects cfg_clk, the
core root gate is held open, every reset synchronizer passes rst_cfg_n, the input clock
monitor's reset is masked and every SRAM is disabled. Chain i runs from scan_in[i] to
scan_out[i], and every chain starts and ends in a flop on the cfg_clk tree beside the test
port. The chains are described in the table below.

.. table:: Scan chains

   ======================================  ====================================  ========
   Item                                    Value                                 Run
   ======================================  ====================================  ========
   Chains                                  16                                    --
   Flops in a chain                        1,841 to 1,842                        21
   Lockup latches (sg13g2_dllrq_1)         36, where a chain changes clock       21
                                           root and at each chain's ends
   Shift clock                             cfg_clk, 25 MHz                       --
   Shift cycles to load every chain        1,842 (73.7 us)                       21
   Four-state shift through every chain    pass                                  22
   on the final netlist
   ======================================  ====================================  ========

7. Views
========

The views are built by ``make handoff`` from the routed layout. They are listed in the table
below.

.. table:: Views

   ==============  ========================================================  =======================
   View            Contents                                                  Corners or modes
   ==============  ========================================================  =======================
   GDS             the whole layout with the ten memories merged             --
   LEF             abstract of the outline, pins and obstructions            --
   Liberty         timing model of the block                                 slow, typical, fast
   Verilog         routed netlist, scan chains and lockup latches included   --
   SPEF            parasitics of the routed layout                           one file a corner
   SDC             constraints of the block                                  func, shift
   ==============  ========================================================  =======================

The corners are those of the kit's standard cells, slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C). The memories' fast view is characterized at -55 C.

7.1 Limits of the timing model
------------------------------

Each mode has its own model, written at each corner in a session of its own from the routed
layout and its parasitics. The models do not represent these:

* register-to-register paths inside the block, among them every crossing between the five
  asynchronous clocks, which the block's constraints bound to one core_clk period, and the
  reset synchronizers' own paths,
* the memories' internal checks, and memory pins except where a port path reaches them,
* the port budgets themselves, which the chip's own constraints must give, and clock
  uncertainty in the port checks, which enters only the minimum period,
* on-chip variation beyond the constraints' flat derate of 0.95 and 1.05, which is already
  in the arcs, so that a derate at the chip would count twice; there is no credit for clock
  pessimism across the boundary,
* removal on the reset pins: each reset has only a setup check on its release against its
  own domain's clock (cfg_clk in shift), following the hold false path of the constraints,
  and the check has the clock's insertion delay taken off, so a chip that times resets as
  the block does, without clock latency, must add the pin's insertion back,
* scan_out, scan_en and test_mode in the func models, and the four functional clocks in the
  shift models; capture with scan_en switching is not modeled,
* exceptions through or to the lockup latches, which the writer drops, so the func model can
  be too tight there,
* outputs tied to a constant and the unused axi_bid inputs, power and signal integrity,
* corner-specific parasitics: the kit's extraction has one rule set, so every corner's SPEF
  holds the same extraction,
* the input driver that the constraints assume (sg13g2_buf_4 on every input): the model
  writer leaves it out, so no arc from a clock port carries the driver's delay, which the
  chip's own clock tree replaces (on run 25's layout the func fast model came out the same
  byte for byte with and without the constraints' set_driving_cell lines); the chip's
  timing gives each input its real slew,
* the behavior across resets and clock stops, given in the ladyfish_dnc reset and
  clock-stop note.

8. Release 1.1 and spare cells
==============================

Release 1.1 changes field control so that an input FIFO flush drops a frame that waits to
start also in the cycle in which the frame would be activated (ladyfish_dnc reset and
clock-stop note, section 1). The change was made on release 1.0's routed database: the new
logic of 77 field control registers takes 230 new cells, placed inside field control's
region at the west end of the upper row store memories, and the 186 cells that fed only the
old logic are removed. Every other cell keeps its place, and 468 nets were routed again.
Release 1.0 has no spare cells, so the ECO changes the base layers as well as the metal. The
views of release 1.1 replace those of release 1.0 as a set. The LEF, the pins and the
outline are the same, and the timing models, netlist, SPEF and GDS are written again from
the ECO's layout.

From release 1.2 the layout carries spare cells, so that a later fix can be made in metal
alone. They are made after global placement, ahead of the scan stitch, and detailed placement
legalizes them with the other cells.

8.1 Spare groups
----------------

The L is divided into tiles of 250 um x 250 um, counted from the die's south-west corner so
that the notch's west edge is a tile edge. Each tile holds one cluster of spares, placed as
close to its centre as the free rows allow. A cluster lies at least 60 um from the pin edge of
every memory, and outside the gap between two memories whose pin edges face each other (the
row store channel and the field block channel), each gap widened by 40 um at both ends. A
tile whose rows leave no room for a cluster gets none. The spares of a tile take at most 10%
of its free row area, the rows less the cells already placed on them, and a tile with less
room drops cells from the end of the group's order in the table below. A cluster that lies
inside field control's region is made a member of that region's group.

Each group is made of the cells below, in this order.

.. table:: Spare group of a tile

   ======  ===============  =====  ===============================================
   Type    Cell             Cells  Order in the group
   ======  ===============  =====  ===============================================
   inv     sg13g2_inv_1     4      1st, 6th, 9th and 14th
   nand2   sg13g2_nand2_1   4      2nd, 7th, 10th and 15th
   nor2    sg13g2_nor2_1    4      3rd, 8th, 11th and 16th
   a21oi   sg13g2_a21oi_1   2      4th and 12th
   mux2    sg13g2_mux2_1    2      5th and 13th
   ======  ===============  =====  ===============================================

Every input of a logic spare is tied low by an sg13g2_tielo of its own cluster, with at most
eight inputs on each tie to keep within the library's fanout limit, so a full group has four
ties. The logic spares, all tie cells and the tie nets are dont_touch, because repair would
otherwise merge the ties with those of neighbouring logic.

Spares are named by the column and row of their tile, each with two digits, so that a name
pattern finds them by place and type. The names are given in the table below.

.. table:: Spare names

   =========================================  ==========================================
   Object                                     Name
   =========================================  ==========================================
   Logic spare                                spare_<column>_<row>_<type>_<n>, for
                                              example spare_03_07_nand2_1
   Spare flop                                 spare_<column>_<row>_sdfrbp_<n>
   Tie cells                                  spare_<column>_<row>_tielo_<n>,
                                              spare_<column>_<row>_tiehi_0
   Tie nets                                   spare_<column>_<row>_low_<n>,
                                              spare_<column>_<row>_high
   =========================================  ==========================================

8.2 Spare flops
---------------

Tiles where a fix is most likely also hold two scan flops with reset (sg13g2_sdfrbp_1). A
tile gets them if its centre lies in field control's region, or if at least 25 of its cells
after global placement belong to field control, the window feed, the temporal stage, the
field writer, the register file (u_cfg), the configuration copies, or the row store north of
the row store channel. The tiles therefore follow these units wherever placement puts them.
Where a tile is short of room, its flops are served before its logic spares.

RESET_B and D of both flops are tied high by one sg13g2_tiehi, CLK is on the root-gated core
clock (core_clk_gated, the output of the core root gate) and SCE is on scan_en. The flops are
not dont_touch, since the clock tree builder must connect their clock pins to its leaf nets.
The stitcher chains them like every other core flop, by location, so the scan shift loads
and unloads them through the root gate, which is held open in test mode. Because D comes from
a tie, the stitcher treats each spare flop as a synchronizer's first stage and never places
a lockup latch after one. In functional use each spare flop holds 1 from the first core_clk
edge on. A fix that uses one reconnects D and RESET_B from the tie net and adds its loads to
Q, which keeps its place in the chain.

8.3 Spares built
----------------

The first release 1.2 layout carries the spares given in the table below. Clusters were
placed in 122 tiles and flops in 47 of them. The other 98 tiles lie in the notch, under the
memories or in the row store channel. No tile had to drop cells.

.. table:: Spares of the release 1.2 layout

   ======  ================  =====  ===========
   Type    Cell              Cells  Area (um2)
   ======  ================  =====  ===========
   inv     sg13g2_inv_1      488    2,656
   nand2   sg13g2_nand2_1    488    3,542
   nor2    sg13g2_nor2_1     488    3,542
   a21oi   sg13g2_a21oi_1    244    2,214
   mux2    sg13g2_mux2_1     244    4,427
   flop    sg13g2_sdfrbp_1   94     6,481
   tie     sg13g2_tielo      488    3,542
   tie     sg13g2_tiehi      47     341
   Total                     2,581  26,744
   ======  ================  =====  ===========

The spares take 0.74% of the standard-cell area of 3.637 mm2 in that layout. The spare flops
bring the core_clk domain to 21,638 sinks and the scan chains to 1,847 to 1,848 flops each.

9. Not checked
==============

The items below were not checked or are still open:

* Global routing of run 21 ends over the router's adjusted capacity (1,068 tracks in its
  first pass), in the row store's column gaps and at its east edge. No edge is short of
  real tracks, and detailed routing is clean.
* The kit's extra DRC rules and the density rules were not run.
* The drop analysis assumes the chip's TopMetal2 straps at a 100 um pitch. The chip's real
  grid and current density in the block were not analysed.
* The reset pins are timed by their 9.259 ns bound alone.
* No scan capture mode is constrained, and no test patterns were generated.
* Netlist simulations ran without delays.
* The clock-stop bounds are checked by simulation assertions in the RTL bench, not on the
  netlist.
* Release 1.1's netlist was simulated for the scan shift and the reset check only. Its
  function rests on the equivalence proofs against the patched RTL and on the RTL bench.
