==========================================
Runs 111 to 113: a bench run with one lane
==========================================

Every bench in make ci instantiated the block with its default LANES = 2, and the sign-off
command's benches may not set a parameter. The one-lane code was therefore run by no test:
with LANES = 1 the temporal stage pairs pixels x = 2m and 2m + 1 from its one lane and holds
pixel 2m in the register half_pixel, and a fault that drops that register's load (line 103
of rtl/temporal_blend.sv replaced by an empty statement) passed every CI test. The RTL is
unchanged; a bench run was added.

1. Bench
========

tests/lanes_one/lanes_one_tb.sv instantiates the block with LANES = 1 and takes the
testbench's frames, memory, register host, output checker and model from tb/. It sends four
frames of eight rows at the 2160p30 input raster of the interface specification (section
2.1), rows of 1,100 vin_clk cycles, with 2,600 vin_clk cycles of vertical blanking. From the
first word of the last row to the next vin_sof that is 3,700 vin_clk cycles (5,382 core_clk
cycles), above the least gap of about 4,600 core_clk cycles that the specification gives for
one lane (section 5.5). Each field must complete, match the model word by word as written,
and the last two must be shown whole at vout_data, which is compared pixel by pixel with the
fields in memory. The slowest field line is held to the 3,840 core_clk cycles of a line with
one lane (specification, section 1.3), and STATUS must show no overflow, dropped field, AXI
error or underrun.

The testbench itself could not serve: run with LANES = 1 set from outside, its workload
sends its frames at the 2160p59.94 raster, faster than one lane can take them, and three of
the four fields were cut (a probe, not kept). Its waits are counted in core_clk cycles
(40,000 for four frames), which a slower input raster does not fit.

2. Run 111
==========

``make lanes-one-bench lanes-one-bench-fails`` on commit 27d5dbd, the two side by side, took
10 s. On the RTL, every field matched the model (frame 0 not blended, frames 1 to 3 blended
with the field before), six output fields were shown whole, and the slowest field line took
3,745.5 core_clk cycles; the run took 102,623 core_clk cycles::

   142021 ns: field of frame 0 complete: parity 0, buffer 0, 2 lines, not blended, matches the model
   301571 ns: field of frame 1 complete: parity 1, buffer 3, 2 lines, blended, matches the model
   449111 ns: field of frame 2 complete: parity 0, buffer 1, 2 lines, blended, matches the model
   608661 ns: field of frame 3 complete: parity 1, buffer 4, 2 lines, blended, matches the model
   lanes_one: 4 fields complete, 6 shown whole, slowest line 3745.5 core cycles
   BENCH PASS

On a copy of the RTL with tests/cases/lanes_one_half_pixel_kept.patch applied, which drops
the load of half_pixel, all 1,280 words of each of the four fields differ from the model,
with every even pixel of the words printed written as 0, and the run ends in BENCH FAIL with
20 errors::

   ERROR 142021 ns: frame 0 line 0 word 0 (pixels 0..2): DRAM 000008a12c00000, model 8012c8a12c8012c
   ERROR 142021 ns: field of frame 0: 1280 of 1280 words differ from the model

No other fault of the one-lane code was tried. The run has no reset, clock stop, register
change, back-pressure, cut or dropped field, and one seed (integration notes, section 10).

3. Continuous integration
=========================

Run 112 is .ci/run on a clean clone of commit 52e76d4 with an empty HOME in a file system of
3.86 GB: it passed alone in 28 min 58 s, with at most 3.56 GB in one process and a disk peak
of 3,386 MB (read every 10 s), and built run 105's final DEF byte for byte. Both lanes_one
targets passed in it. Run 113 is the same on commit 219ee7e, which has no lanes_one targets,
on the same machine: it passed in 29 min 04 s, with at most 3.76 GB in one process and a
disk peak of 3,383 MB, with the same final DEF. The machine of these two runs is slower than
that of run 110 (16 min 33 s on commit f895cd6); the two targets add about 10 s beside the
other checks.
