=========================
Run 5: write FIFO depth
=========================

The lanes (23 cycles) and the temporal stage (about 16 cycles) hold about 40 pixels that
cannot stall, and the window feed issues only when the write FIFO has room for all of them.
With the planned 32 words (96 pixels) the unit bench of the temporal stage and field writer
measured full-rate lines of 2,500 cycles on average and up to 2,800, against the 1,920
cycles of the requirements and the 2,400 that the row store allows. With 64 words the same
bench measured about 1,970, and the top-level workload run measures 1,885 core cycles from
the first to the last write beat of the slowest line (goal 1,920). The write FIFO is 64 words.
