=========================================
ladyfish_dnc reset and clock-stop note
=========================================

1. Resets
=========

Each of the five domains has its own active-low reset. A reset is asserted asynchronously
and released by a synchronizer in its domain, so every flop of the domain leaves reset on
the same edge. No port accepts a transfer while the logic behind it is in reset, and resets
may be asserted and released in any order. A field cut by a vin, core or mem reset is never
marked complete, and the first field after it is written without temporal blending. The
effect of each reset alone is given in the table below.

.. table:: Effect of one reset alone

   ==========  ==========================================================================================
   Reset       Effect
   ==========  ==========================================================================================
   rst_vin_n   Input is dropped until the first vin_sof after release. The field in progress is cut,
               and a frame waiting to start is dropped, also in the cycle in which it would have
               been activated (release 1.1; release 1.0 activated it there).
   rst_core_n  The field in progress is cut with its open write burst. A burst that the mem side has
               started is completed with stale data into the cut field's buffer. The frame parity
               restarts at 0, and frames are skipped until the output side's field record arrives. The
               output keeps repeating its last complete fields.
   rst_mem_n   Outstanding AXI bursts are abandoned, and the DRAM controller's port is reset with it as
               the link's ARESETn. The field in progress is cut, and lines that the output cannot fetch
               are sent at blank level. DRAM keeps its contents, so the output returns to the last
               complete field once fetches resume.
   rst_vout_n  The raster restarts at the first line of a top field. The record of complete and shown
               fields is lost, so the output sends blank level until a new field completes.
   rst_cfg_n   The registers return to their reset values. The core, mem and vout domains keep their
               configuration copies, so video continues unchanged, and nothing is reloaded until the
               host writes the registers and COMMIT again.
   ==========  ==========================================================================================

2. Clock stops
==============

vin_clk, mem_clk and core_clk can stop while the other clocks run. vout_clk and cfg_clk never
stop. While the input or the core is stopped no field completes, and at each output field
start the output side takes the newest complete field of that field's parity. The output
therefore repeats the last complete top and bottom fields and keeps its raster. What each
stop does is given in the table below.

.. table:: Clock stops

   ========  =====================  ===============================================================  ================================
   Clock     Stopped by             Effect                                                           Bound
   ========  =====================  ===============================================================  ================================
   vin_clk   loss of signal         The monitor, on the ungated core_clk, resets the vin domain      vin reset within 216 core
                                    after 32 cycles without a vin_clk toggle and sets                cycles, restart at the next
                                    STATUS.VIN_LOST. The field in progress is cut, and a frame       frame start
                                    waiting to start is dropped as for rst_vin_n. The reset is
                                    released two vin_clk edges after the toggle changes again,
                                    and input is taken from the next vin_sof.
   core_clk  CTRL.CORE_RUN at the   The gate changes on the third core_clk edge after the cfg_clk    root gate open within 5 core
             root gate              edge that writes CTRL. A stop that loses no input word is not a  cycles of the restart write
                                    break. A longer one overflows the input FIFO, sets
                                    STATUS.VIN_OVERFLOW, cuts the field and drops input until the
                                    next vin_sof.
   mem_clk   DRAM recalibration     The AXI master stops between handshakes with its outputs held,   no AXI transaction lost or
                                    and a pending transfer stays pending. A stop of up to 2 us       repeated
                                    (216 core cycles) loses no pixel. A longer one can overrun the
                                    row store, which drops the field in progress.
   ========  =====================  ===============================================================  ================================

When mem_clk returns, the AXI master continues from the state it stopped in. A write burst is
issued only when its sixteen beats are in the write FIFO, and a read burst only when its FIFO
has room for all of its beats. If rst_core_n is asserted while CTRL.CORE_RUN is 0,
the gate is open during the reset and closes again within five core_clk edges of the
release.

3. Measured figures
===================

The clock_stops run of the testbench stops each of the three clocks twice under traffic at
FRAME_ROWS = 4 over nine frames and checks the result against the reference model. It makes
two mem_clk stops of 216 core cycles while fields are written, a core stop of 300 cycles in
the last line of a field, a core stop that overflows the input and ends just before vin_sof,
and two vin_clk stops of 220 core cycles, just above the bound. The three frames hit by the
last three stops must be cut, and the field of every other frame must complete. The DRAM
model checks the order of every burst and the content of every complete field, and each
output field is compared with the fields that the model allows. Assertions in clock control
check the root gate and vin reset bounds on every cycle and print the worst count at the end.
The run passed in sign-off run 22 with the other runs of the testbench, and the same figures
came from ``make check-clock-bounds`` on that commit. The RTL and testbench are unchanged
since, and the testbench passed again in sign-off run 26. Its figures are given in the table
below.

.. table:: Clock-stop figures

   ==============================  =====================  ===========  ==========================================  ===
   Bound                           Limit                  RTL          Measured                                    Run
   ==============================  =====================  ===========  ==========================================  ===
   vin_clk stop to vin reset       216 core cycles        32 cycles    35 core cycles at worst, by the assertion   22
                                                                       in clock control. Each 220-cycle stop cut
                                                                       its frame and set STATUS.VIN_LOST.
   Input after a vin_clk stop      next frame start       next         the next frame's field completed and        22
                                                          vin_sof      matched the model after both stops
   CTRL write to root gate open    5 core cycles          3 edges      3 core cycles at worst, by the assertion    22
                                                                       in clock control
   Core stop of 300 cycles         no break               --           the field completed and matched the model   22
   AXI across two 2 us mem_clk     none lost or repeated  --           every burst in order, both fields complete  22
   stops                                                               and equal to the model
   Output while input or core is   last complete field    --           every field shown matched a field that the  22
   stopped                         repeated                            model allows
   Length of the run               50,000 core cycles     --           45,603 core cycles from the first frame     22
   Frame held at an input flush    dropped                --           dropped, no field written, at a rst_vin_n   33
   in its activation cycle                                             and at a vin_clk stop (flush_pending run)
   ==============================  =====================  ===========  ==========================================  ===

Release 1.1's flush_pending run holds a frame pending behind a bottom field and steps an
input flush across that field's end until the flush lands in the cycle in which the held
frame would be activated. It hit that cycle once by rst_vin_n and once by a vin_clk stop,
and in both the held frame was dropped and the next frame's field completed and matched the
model. Release 1.0 activated the held frame there and later wrote and showed its field.
