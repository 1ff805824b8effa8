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
L. The two outlines are compared in the table below. Utilization is cells and macros over
the row area of the L, as the floorplan check computes it.

.. table:: Outlines

   ==============================  =========================  ================================
   Figure                          Trial (runs 10 to 12)      Fixed
   ==============================  =========================  ================================
   W x H                           5000 x 2680 um             5000 x 2740.48 um
   Notch (W/2 x H/2)               2500 x 1340 um             2500 x 1370.24 um
   Bounding-box area               13.400 mm2                 13.702 mm2
   Area of the L                   10.050 mm2                 10.277 mm2
   Utilization at RTL freeze       63.4%                      62.4% (run 21)
   Utilization, final layout       --                         67.3% (release 1.3, run 76)
   ==============================  =========================  ================================

The final layouts of releases 1.0 and 1.1 give 63.3% by the same rule. The locked die-area
goal is 13,675,000 to 13,730,000 um2.

Release 1.2 is a new full build with the function of release 1.1. It adds 284 leaf clock
gates (section 3.2) and spare cells (section 8), and keeps the outline, the pins, their
order and their layers, which the sign-off holds against release 1.1's final layout. Release
1.3 is a new layout of release 1.2's RTL with a clock structure of its own (specification,
section 2.2), whose gate copies, buffers and chains raise the utilization from 64.3% to
67.3%. Release 1.4 is a new build that mends the buffer choice and the crossings under a
source reset, and release 1.5 a new build that mends the buffer choice after a core reset,
both with the same outline, pins and clock structure. Layout, timing and clock figures in
these notes are those of run 105, the routed and extracted layout of release 1.5 (commit
0548446), and drop, power and sign-off slack figures are those of its sign-off, run 106, on
a clean clone of that commit, whose final DEF is run 105's byte for byte.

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

In run 105, as in releases 1.0 to 1.4, there are 66 TopMetal1 straps of each net, from
x = 23.2 um (VSS) and x = 61.0 um (VDD) to the east edge. Straps in the west half run the
full height of the core. Straps in the east half stop one TopMetal1 spacing (1.64 um) short
of the notch.

2.2 What the chip must provide
------------------------------

The drop analysis of the sign-off feeds each rail wherever a chip TopMetal2 strap is taken
to cross one of its TopMetal1 straps. The chip's straps are assumed to run west to east at a
100 um pitch, at y = 50, 150, 250 um and so on, which gives 1,353 feed points a net at the
fixed outline. The chip must therefore connect TopMetal2 to every TopMetal1 strap of each
net at least every 100 um along the strap, over both arms of the L.

2.3 Drop budget
---------------

The specification limits the static drop to 3% of the supply on each rail. Drops in the
block and in the chip's grid add, so the limit is shared between the two levels, and the
chip's drop from its supply to the TopMetal2 feed points must stay within what the block
leaves. The sign-off of run 106 computed the block's drop at the typical corner (1.20 V)
with the power of the workload run of the testbench, 153.1 mW, against 156.9 mW in release
1.4, 151.6 mW in release 1.3, 86.0 mW in release 1.2 and 190.2 mW in release 1.1. The share
left to the chip is given in the table below.

.. table:: Static drop per rail

   ====  ====================  ==========  =================
   Rail  Block drop (run 106)  Limit       Left to the chip
   ====  ====================  ==========  =================
   VDD   0.288% (3.46 mV)      3% (36 mV)  2.712% (32.54 mV)
   VSS   0.215% (2.58 mV)      3% (36 mV)  2.785% (33.42 mV)
   ====  ====================  ==========  =================

3. Clocks
=========

The core_clk, vin_clk, vout_clk and mem_clk pins each drive a test clock mux, which selects
cfg_clk in test mode. The clocks are listed in the table below.

.. table:: Clocks

   ========  =======================================  ==================  =================================
   Clock     Source                                   Frequency           Stops
   ========  =======================================  ==================  =================================
   core_clk  chip clock generator                     108 MHz             at its root gate inside the block
   vin_clk   video receiver, forwarded with the data  74.25 / 74.176 MHz  on loss of signal
   vout_clk  output video clock, genlocked            74.25 / 74.176 MHz  never
   mem_clk   DRAM controller                          100 MHz             during recalibration
   cfg_clk   register host, tester in shift           25 MHz              never
   ========  =======================================  ==================  =================================

Three clocks stop. vin_clk and mem_clk may stop at their pins. core_clk is stopped only at
the root gate inside the block, by the host's write of CTRL.CORE_RUN, and the core_clk pin
must keep running, because the input clock monitor and the gate's enable synchronizer work
on the ungated clock. vout_clk and cfg_clk never stop in functional use. The effect and
bound of each stop are given in the ladyfish_dnc reset and clock-stop note.

3.1 Clock trees
---------------

The clock trees were measured by the clock report of run 105 at the slow corner, on the
routed and extracted layout of release 1.5. Insertion is the arrival at
the clock pins of the flops and latches, from the clock pin of the block, midway between the
early and the late arrival, as the table below shows. In shift every tree is driven from the
cfg_clk pin.

.. table:: Clock trees

   ================  ======  =======  =====================  ======  ======  ==============
   Clock             Flops   Latches  Insertion min / mean   Skew    Leaf    Flops and
                                      / max (ns)             (ns)    gates   latches behind
                                                                             gates
   ================  ======  =======  =====================  ======  ======  ==============
   core_clk          21,638  12       2.132 / 2.349 / 2.512  0.381   6,414   20,453
   vin_clk           1,647   2        2.196 / 2.387 / 2.470  0.274   612     1,432
   vout_clk          891     1        2.133 / 2.342 / 2.481  0.331   145     441
   mem_clk           5,092   4        2.111 / 2.313 / 2.473  0.362   1,550   4,174
   cfg_clk           328     17       2.297 / 2.356 / 2.471  0.162   0       0
   cfg_clk, shift    29,596  36       2.170 / 2.404 / 2.572  0.402   --      --
   ================  ======  =======  =====================  ======  ======  ==============

The leaf gates are the 284 gates of the RTL and their 8,437 copies, each copy beside the
flops that it clocks, six at most (specification, section 2.2). core_clk also clocks eight
memories and vout_clk two. The memories' clock pins lead their registers by 0.075 to
0.183 ns on core_clk and by 0.084 to 0.170 ns on vout_clk. The largest clock slew at a
sink is 0.205 ns at the slow corner, at a gate copy's flops. The sign-off command's clocks
check at the typical corner read 132 ps (run 106), within its 150 ps.

The targets are 0.6 ns of skew within each domain and over every flop in shift, and 2.7 ns
of insertion for every clock but core_clk, whose limit is 3.0 ns and which the project holds
to 2.6 ns for shift. All are met. Every tree is balanced to one window, so the five clocks
arrive within 0.08 ns of one another on average and a chip clock that meets two of them
sees about the same latency at both.

The port budgets of section 5 count from the mean arrival of each clock at the block's port
registers. A chip path that meets the block at its pins must therefore count the insertion
above when the chip balances that clock with the logic at the other end of the interface.
The figures of release 1.5 are 0.51 ns earlier than release 1.2's on core_clk (mean 2.349
against 2.854 ns), 0.04 ns earlier than release 1.3's (2.391) and 0.07 ns later than release
1.4's (2.276), and the trees of vin_clk, vout_clk and mem_clk are padded to the core's
window. The exception is video in, whose budget counts from the vin_clk pin.

3.2 Leaf clock gates
--------------------

Most register groups are clocked through a leaf clock gate in their own domain's tree, the
kit's latch-based gate with test enable (sg13g2_slgcp_1). The RTL has 284, and the layout
copies each so that a gate drives at most six flops within 60 um, 8,898 in all, counted by
domain in the table of section 3.1. A copy has the same clock, enable and test enable as its
gate. The core_clk gates sit behind the core root gate, which is not among them, and cfg_clk
has none. In the functional mode a gate opens only in the cycles in which its group loads.
test_mode = 1 opens every leaf gate, in shift and in capture. scan_en alone does not open
them, so the tester must hold test_mode at 1 through every scan operation.

The gates lie inside the block. The netlist holds them, and the timing models include their
delay in the arcs from the clock pins and in the insertion of section 3.1. The chip needs no
constraint of its own for them.

4. Resets
=========

Each domain has an active-low reset port. A reset is asserted asynchronously, with or
without a running clock, and its release is synchronized by two flops in its own domain. The
core reset passes a third stage that feeds eight unit reset trees, so the core leaves reset
one core_clk edge after the other domains would. Resets may be asserted and released in any
order. Their release and the port state while they are asserted are given in the table
below.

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

A reset of any length never counts as a status event or a field complete notice, and never
delivers a field record or notice word (specification, section 3.1). A notice that is still
crossing when its source is reset is lost. rst_mem_n within about 230 ns after the B
response that completes a field can therefore lose that field's notices, and the field is
then shown but not counted, or neither counted nor shown (interface specification, section
6). A field whose last write response is taken before rst_core_n is asserted is counted and
shown. One whose last response is taken on the second mem_clk edge after the assertion or
later never completes, and on the first edge either can happen. After rst_core_n the core
skips frames until the record load that the specification names (section 8.3), which needs
core_clk to pass the root gate after the release.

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
test_mode is static, 0 in func and 1 in shift. With these budgets, the sign-off of release
1.5 (run 106) gave a worst setup slack of +0.312 ns (recovery included) and a worst hold
slack of +0.110 ns over both modes and all corners. The reset paths from rst_cfg_n in shift
read +0.326 ns there. On the flow's own extraction the routed layout of release 1.5 has
+0.442 ns of setup slack (func, slow corner) and +0.121 ns of hold slack (fast corner) at
worst (run 105).

6. Test mode
============

In functional use test_mode and scan_en must be held at 0, and scan_out is then 0. The
functional constraints drop hold on scan paths through a lockup latch only between two
different asynchronous clocks, as for every other crossing. For shift both are 1. Every
domain root then selects cfg_clk, the core root gate and every leaf clock gate are held
open, every reset synchronizer passes rst_cfg_n, the input clock monitor's reset is masked
and every SRAM is disabled. The gates stay open in capture as long as test_mode is 1
(section 3.2). Chain i runs from scan_in[i] to scan_out[i], and every chain starts and ends
in a flop on the cfg_clk tree beside the test port. The chains hold all 29,576 flops, the
spare flops of section 8.2 included. They are described in the table below.

.. table:: Scan chains

   ======================================  ====================================  ========
   Item                                    Value                                 Run
   ======================================  ====================================  ========
   Chains                                  16                                    --
   Flops in a chain                        1,848 to 1,849                        36
   Lockup latches (sg13g2_dllrq_1)         36, where a chain changes clock       36
                                           root and at each chain's ends
   Shift clock                             cfg_clk, 25 MHz                       --
   Shift cycles to load every chain        1,849 (74.0 us)                       36
   Four-state shift, final netlist         pass on every chain                   36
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
   Verilog         routed netlist, scan chains, lockup latches and clock     --
                   gates included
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
  asynchronous clocks, which the block's constraints bound to one core_clk period, the
  enable checks of the clock gates and the reset synchronizers' own paths,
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
  chip's own clock tree replaces (the func fast model came out the same byte for byte with
  and without the constraints' set_driving_cell lines, on release 1.0's layout of run 25 and
  on release 1.2's layout of run 39); the
  chip's timing gives each input its real slew,
* the behavior across resets and clock stops, given in the ladyfish_dnc reset and
  clock-stop note.

8. Release 1.1 ECO and spare cells
==================================

Release 1.1 was a functional ECO of release 1.0's routed layout. It changed field control so
that an input FIFO flush drops a frame that waits to start also in the cycle in which the
frame would be activated (ladyfish_dnc reset and clock-stop note, section 1). The ECO added
230 cells in field control's region and removed 186, and every other cell kept its place.
Release 1.0 had no spare cells, so the ECO changed the base layers as well as the metal.
Release 1.2 builds the whole layout again with release 1.1's function, and its views replace
those of release 1.1 as a set, with the same outline and pins.

From release 1.2 the layout carries spare cells, so that a later fix can be made in metal
alone. They are made after global placement, ahead of the scan stitch, and detailed
placement legalizes them with the other cells.

8.1 Spare groups
----------------

The L is divided into tiles of 250 um x 250 um, counted from the die's south-west corner so
that the notch's west edge is a tile edge. Each tile holds one cluster of spares, placed as
close to its centre as the free rows allow. A cluster lies at least 60 um from the pin edge
of every memory, and outside the gap between two memories whose pin edges face each other
(the row store channel and the field block channel), each gap widened by 40 um at both ends.
A tile whose rows leave no room for a cluster gets none. The spares of a tile take at most
10% of its free row area, the rows less the cells already placed on them, and a tile with
less room drops cells from the end of the group's order in the table below. A cluster that
lies inside field control's region is made a member of that region's group.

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
clock (core_clk_gated, the output of the core root gate) and SCE is on scan_en. The flops
are not dont_touch, since the clock tree builder must connect their clock pins to its leaf
nets. The stitcher chains them like every other core flop, by location, so the scan shift
loads and unloads them through the root gate, which is held open in test mode. Because D
comes from a tie, the stitcher treats each spare flop as a synchronizer's first stage and
never places a lockup latch after one. In functional use each spare flop holds 1 from the
first core_clk edge on. A fix that uses one reconnects D and RESET_B from the tie net and
adds its loads to Q, which keeps its place in the chain.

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

The spares take 0.74% of the standard-cell area of 3.637 mm2 in that layout. The layouts of
runs 76 and 98 hold the same logic spares and low ties, and spare flops in 45 tiles (90
flops, 45 sg13g2_tiehi). Its spare flops are counted in the clock trees of section 3.1 and
the chains of section 6.

9. Not checked
==============

The items below were not checked or are still open:

* Global routing of run 104, the layout of release 1.5, ends 2,041 tracks over the router's
  adjusted capacity on 1,169 gcell edges (release 1.4: 6,051, release 1.3: 1,061, release
  1.2: 1,655, release 1.1: 1,068), none of them with more wires than free tracks. Detailed
  routing is clean.
* Timing repair after the tree had rebuilt axi_wready's port buffer and its load into one
  gate, which the sign-off's electrical check refused (run 70). A step on the routed
  database (flow/port_buffers.tcl) puts a buffer between any such port and the logic and
  fails if one is left; in release 1.3 it added one buffer, in release 1.4 three and in
  release 1.5 two. make ci sees it refuse a port wired past its buffer
  (tests/cases/port_meets_logic.tcl), which tests its judgement only: its mending was
  exercised by the flow alone (run 76), and on a layout that already holds fill cells it
  finds no room for the buffer, so it must stay ahead of the fill step.
* Continuous integration in a file system of 3.86 GB peaked at 3,386 MB (run 112; run 107:
  3,265 MB), 423 MB short of full, once it no longer kept the final GDS. The flat-to-unit
  proof writes its certificate beside it, and a job that writes a database beside that
  proof, or a larger bench folder, leaves it without an answer (runs 82, 93 and 94). The
  real CI's disk size is not known here.
* Scan capture with the leaf clock gates open is not simulated. No scan capture mode is
  constrained, and no test patterns were generated.
* The equivalence of release 1.2's RTL with release 1.1's, unit by unit with the clock gates
  read as enables, is proved for 23 of the 28 units. prev_field_store and output_fetch differ
  only in the memory wrappers' gated registers (address, write data and read data) and what
  follows from them. steer_lane, row_store and window_feed were not decided. These five units
  rest on the RTL bench. Glitches on the gated clocks and the crossings between clocks are
  outside the proofs.
* The unit-by-unit proof of output_fetch against its own RTL ends without an answer since
  its store group and memory registers are gated. Every other unit, the top's connections
  and the flat netlist are proved.
* The kit's extra DRC rules and the density rules were not run.
* The drop analysis assumes the chip's TopMetal2 straps at a 100 um pitch. The chip's real
  grid and current density in the block were not analysed.
* The reset pins are timed by their 9.259 ns bound alone.
* Netlist simulations ran without delays. The final netlist was simulated for the scan
  shift and the reset check only.
* The clock-stop bounds are checked by simulation assertions in the RTL bench, not on the
  netlist.

10. Known weaknesses
====================

The checks below are weaker than they look, and are listed so that later work does not
rely on them.

* The layout copies each leaf clock gate so that a gate drives at most six flops (8,204
  copies). The proof of the routed netlist against the synthesized one pairs one gate with
  each enable, so the copies are folded back into their gates first, after a structural
  check that each copy reaches the same clock, enable and test enable drivers as its gate
  through buffers and inverter pairs. The copies themselves are therefore shown equal by
  that check, not by the proof. The sign-off command's own equivalence checks read the
  copies as they are.
* Every leaf gate's test enable is test_mode, so in capture the gates are open and a fault
  on a gate's enable, or in logic that only decodes an enable, is not seen by the scan
  patterns (design review, finding 21). No patterns are generated.
* The clock structure is balanced on the placement's wire estimate, padding each branch for
  85% of what it lacks. The routed trees came within 0.45 ns over all flops, but a layout
  whose estimate and extraction part further could spread wider; the clock report in make
  ci and make signoff would show it.
* The project's clock report judges no slew limit. The largest clock slew at a sink is
  0.205 ns at the slow corner (release 1.2: 0.173 ns), at a gate copy's flops, and the
  sign-off command's clocks check reads 132 ps at the typical corner against its 150 ps
  (run 106). Copies of eight flops within 80 um had read 179.86 ps and failed it (run 63).
* Release 1.2 is proved against release 1.1 unit by unit, register by register with the
  clock gates read as enables (``make equivalence-release``): 14 units proved, 9 the same
  text, output_fetch and prev_field_store differ only in registers listed with their
  reasons in tests/release_differences.txt. Three units are not decided, so the target
  fails: steer_lane and row_store differ in more points (2,437 and 1,665) than the
  equivalence tool names (1,024), so it cannot show that all of them are listed; the lanes'
  free-running stages, the memory wrappers and the row store's hold group differ by design.
  window_feed ends without an answer, because the copied clamp registers have no partner
  in release 1.1. These units rest on the bench, and the target is outside make ci.
  Release 1.3 has release 1.2's RTL.
* The gated registers keep their load condition on D. The locked bench runs the core with
  test_mode = 1 and scan_en = 0 while a line is in progress, which opens every gate, and a
  register that relied on its gate alone lost words there. The conditions cost area but
  keep test mode as release 1.1 had it.
* The power figure is the workload's (FRAME_ROWS = 8, field lines on 30% of its core
  cycles). 2160p59.94 spends 56.5% of its core cycles on field lines, so at the real format
  the lanes, window feed and temporal stage load nearly twice as often and the saving is
  smaller (runs/014_clock_gating.rst, section 1).
* The locked bench's twelve runs take 50 s in Verilator in a sign-off run (run 106), 57 s
  in a CI run beside a sign-off run (run 107) and 68 s in run 102, over the 40 s that the
  sign-off command asks for to keep gatesim and mutants short (release 1.3: 46 to 77 s).
  The sign-off command's bench check times these twelve only. The six runs at the ports
  run in its coverage and mutant checks, where they passed (run 106).
* Sign-off's rtl check compares registers of the lanes' tap normalization by random
  cycles rather than by proof. In make ci the unit-by-unit proof proves the lane unit that
  holds them against the RTL, and the routed netlist is proved against the synthesized one.
* Equivalence is proved unit by unit against an independent reading of the RTL, and the
  flat netlist against the unit netlist. The memories are compared at their pins only;
  reads past an array's end in field_control and output_fetch are proved with an unknown
  taken as any value; glitches and clock-domain crossings are not covered by the proof, and
  a fault planted in the flat netlist left the tie undecided after 529 s, so that job has
  no bad case of its own in CI.
* Mutants that survive the bench (the locked runs and those at the ports, run 106): the lane
  filter's clip at 1023, which cannot be reached (survivor 27), bit 11 of one tap's held
  shape register (survivor 12), one adder bit behind the window feed's behind_q (survivor
  17), the previous-line stream's pad condition for its chroma (survivor 92) and field
  control's line_busy cleared at a field's activation (survivor 108). Unit benches of
  tap_weights and prev_line_stream (``make survivor-tests``) catch 12 and 92, each with its
  mutant planted by a patch as the bad case. Survivors 17, 27 and 108 are argued equivalent
  in tests/survivors/equivalent_mutants.txt. The sign-off command's own figure does not
  count the unit benches. The inverted toggle of u_vin_lost_event, which the locked bench
  left, is caught by the run status_events.
* The scoreboard and model do not model dropped frames; flush_pending states the expected
  outcome itself. A frame start in the cycle of input_lost is not reachable from the ports
  and is tested only in the unit test of field control.
* The floorplan check's inverted-chain count has never seen an inverted chain: the
  inverters on the scan paths sit in pairs, and no bad case has one.
* The spare flops are tested by the scan shift only; no metal ECO has used a spare yet.
* LANES = 1 runs in one project bench run only (``make lanes-one-bench``, tests/lanes_one):
  four frames of eight rows at the 2160p30 input raster of the interface specification
  (section 2.1), with each field compared with the model word by word as it is written, the
  output compared pixel by pixel with the fields in memory, and the slowest field line held
  to 3,840 core_clk cycles (3,745.5 in run 111). It fails on a copy of the RTL whose
  one-lane pair register is never loaded (tests/cases/lanes_one_half_pixel_kept.patch). It
  has no reset, clock stop, register change, back-pressure, cut or dropped field, and one
  seed. The sign-off command's bench, coverage and mutant checks run LANES = 2 only, since
  their benches may not set a parameter, so the one-lane code is not in the RTL that they
  elaborate. LANES = 1 was synthesized in the first synthesis only (run 1) and never laid
  out.
* Not exercised in the RTL bench: the output start with no valid committed set. Scan and
  test mode are simulated on the final netlist only, and scan capture with the gates open is
  not simulated.
* Where the specification lets two outcomes stand (a completion notice close to a line or
  field start, a frame that overruns the row store), the bench accepts either.
* The memories' Liberty gives A_DOUT an output limit of 0.064 fF, which no wire meets. Both
  modes' constraints give these pins their 64 fF, the sign-off configuration lists them as
  macro pins held to that limit, and the routed repair reads a run-time copy of that Liberty
  with the limit as 64 fF.
* The run core_reset_complete never reaches the outcome in which the frame after the reset
  takes another buffer of its parity: the present RTL skips that frame in all four cases,
  and the checks of that outcome have not run. Case d runs at one timing only, and in it
  no bottom output field starts inside the window that its bottom-field check reads.
* No bench run takes a field's last response on the first or a later mem_clk edge after
  rst_core_n is asserted, and none resets the core while CTRL.CORE_RUN is 0 and times when
  frames are taken again. What the specification states for these cases (section 8.3) rests
  on reading the RTL of the mem side's field accounting and of field control's record wait.
* After rst_core_n, field control takes the record only from a load that arrives 31 or more
  core_clk cycles after the write FIFOs' flush handshake. This rule rests on delays, not on
  ordering: such a load leaves the output side at least 231 ns after the mem side saw the
  core's flush request, and a complete notice sent no later than that is in the record
  within six vout_clk edges (81 ns at 74.25 MHz). It holds for a vout_clk of 26 MHz or more.
* The routed repair keeps capacitance 15% and slew 10% under each limit on the flow's
  nominal extraction, against sign-off's factor of 1.12 at max RC. Before the slew margin, a
  net read 2.551 ns against 2.507 at sign-off (run 90).
