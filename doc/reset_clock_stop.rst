=========================================
ladyfish_dnc reset and clock-stop note
=========================================

1. Resets
=========

Each domain has an active-low reset, asserted asynchronously and released through a two-flop
synchronizer in its domain, with a third stage for the core. Every flop of a domain leaves
reset on the same edge, or one edge later when the release is close to a clock edge. Resets
may be asserted and released in any order, and no port accepts a transfer while its logic is
in reset. A vin, core or mem reset cuts the field in progress. A reset of any length never
counts as a status event or a field complete notice. The table below gives the first active
edge after the pin rises and the effect of each reset alone.

.. table:: Effect of one reset alone

   ==========  ===============  ==================================================================
   Reset       First active     Effect
               edge
   ==========  ===============  ==================================================================
   rst_vin_n   third vin_clk    Input is dropped until the first vin_sof after release, and a
                                frame waiting to start is dropped, also in its activation cycle.
   rst_core_n  fourth core_clk  The frame parity restarts at 0, and frames are skipped until the
                                record load named in the specification (section 8.3) arrives,
                                which needs core_clk to pass the root gate after the release.
                                The same section gives which waiting field still completes.
   rst_mem_n   third mem_clk    Outstanding AXI bursts are abandoned, so the DRAM controller's
                                port must be reset with it as the link's ARESETn. Lines that cannot
                                be fetched are sent at blank level. The buffers of abandoned
                                fields stay barred until two field records have reached the core.
   rst_vout_n  third vout_clk   The raster restarts at a top field and sends blank level until a
                                new field completes.
   rst_cfg_n   third cfg_clk    The registers return to their reset values. Video continues on
                                the configuration copies until the next COMMIT.
   ==========  ===============  ==================================================================

2. Clock stops
==============

Only vin_clk, mem_clk and core_clk stop, and core_clk only at its root gate, because the
input clock monitor and the gate's enable run on the core_clk pin. While the input or the
core is stopped or in reset no field completes, and the output repeats the last complete top
and bottom fields. The table below gives each stop with the worst case that the testbench
measured in sign-off run 22.

.. table:: Clock stops

   ========  ==============  ===============================================  ================  ====================
   Clock     Stopped by      Effect                                           Bound             Measured (run 22)
   ========  ==============  ===============================================  ================  ====================
   vin_clk   loss of signal  The monitor resets the vin domain after 32       vin reset within  35 core cycles
                             core cycles without a vin_clk toggle, with the   216 core cycles
                             effect of rst_vin_n, and sets STATUS.VIN_LOST.
   core_clk  CTRL.CORE_RUN   The root gate changes on the third core_clk      gate open within  3 core cycles
                             edge after the cfg_clk edge that writes CTRL.    5 core cycles of
                             A stop that overflows the input FIFO cuts the    the write
                             field. The field record and the done notices
                             are taken through the stop.
   mem_clk   DRAM            The AXI master stops between handshakes. A stop  no AXI            every burst in order
             recalibration   of up to 2 us loses no pixel.                    transaction lost
                                                                              or repeated
   ========  ==============  ===============================================  ================  ====================

3. Test mode and clock gates
============================

With test_mode = 1 every reset synchronizer passes rst_cfg_n, the monitor's reset is masked,
and the root gate and the leaf clock gates of the register groups are transparent. In the
functional mode a leaf gate opens only while its group must load, so a clock stop or a reset
affects it only as sections 1 and 2 give for its domain.
