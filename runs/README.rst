====
Runs
====

1. Table
========

Each run that decided something is listed below with the figures it measured. Slack is at
the slow corner (1.08 V, 125 C) with the locked uncertainty and ideal clocks, worst over all
clocks and recovery, and hold at the fast corner as well. Area is the standard-cell area
without the ten memories (2.64 mm2). Run 8 failed global routing with congestion; run 10 is the first routed layout, with slack
there on the flow's extracted wires, and run 11 its full sign-off.

.. table:: Runs

   ===  ==================================  =======  =============  ========  ========  ========  ========  ===  =========
   #    Run                                 Commit   Stage          WNS (ns)  TNS (ns)  Hold ns   Overflow  DRC  Area (mm2)
   ===  ==================================  =======  =============  ========  ========  ========  ========  ===  =========
   1    First synthesis, LANES 2 and 1      0ad6bb3  synthesis      --        --        --        --        --   2.55
   2    First placement                     0ad6bb3  placement      -2.95     -124.1    -0.65     --        --   --
   3    SRAM input registers, reset copies  3015d5d  placement      -0.66     -2.03     -0.72     --        --   2.95
   4    Registers onto the memory pins      79414a2  placement      +0.22     0.00      -0.72     --        --   2.95
   6    Outline 5.0 x 2.75 mm               79414a2  placement      -5.83     --        -0.71     --        --   2.95
   7    Outline 2.75 mm, feed region        79414a2  placement      -3.32     --        -0.72     --        --   2.95
   8    Stock clock trees, global route     79414a2  global route   --        --        --        64,581    --   2.95
   9    CI from a clean clone               4280360  placement      +0.21     0.00      -0.72     --        --   2.95
   10   First routed layout, to GDS         ad478c1  routed         +0.741    0.00      +0.098    259 (*)   0    3.62
   11   Full sign-off of run 10             737e0c6  sign-off       +0.694    0.00      +0.084    --        0    3.62
   12   CI from a clean clone               737e0c6  routed         +0.741    0.00      +0.098    259 (*)   0    3.62
   13   Outline 5000 x 2740.48 um           71db3f4  global route   -0.291    -0.32     -0.72     533       --   --
   14   Field control region                71db3f4  global route   +0.815    0.00      -0.73     546       --   --
   15   Column gaps 60 um                   71db3f4  global route   +0.887    0.00      -0.73     425       --   --
   16   Feed at the channel mouth           71db3f4  global route   -4.461    --        --        26,940    --   --
   17   Row store channel at 25%            71db3f4  global route   -0.240    -0.43     -0.73     375       --   --
   18   Band above the row store at 35%     71db3f4  global route   +0.892    --        --        2,320     --   --
   19   Closure RTL, first full layout      cde7dfd  routed         +0.200    0.00      +0.060    180       0    --
   20   Column gap at the east edge         cde7dfd  global route   --        --        --        395       --   --
   21   Port buffers fixed as instances     8fbf6f4  routed         +0.582    0.00      +0.072    1,068     0    --
   22   make signoff on run 21              e5c6ab7  sign-off       +0.309    0.00      +0.055    --        0    3.64
   23   CI from a clean clone               d020f2e  routed         +0.582    0.00      +0.072    1,068     0    --
   24   Write side at the channel mouth     ebbbf71  global route   --        --        --        8,777     --   --
   25   Routed repair with 15% cap margin   035c5eb  routed         +0.582    0.00      +0.073    1,068     0    --
   26   make signoff on a clean clone       fd3acd6  sign-off       +0.321    0.00      +0.056    --        0    3.64
   27   CI from a clean clone               78b3905  routed         +0.582    0.00      +0.073    1,068     0    --
   28   Release run of the sign-off         b1b871e  sign-off       +0.321    0.00      +0.056    --        0    3.64
   29   CI from a clean clone               c6416fe  routed         +0.582    0.00      +0.073    1,068     0    --
   30   flush_pending on the released RTL   --       RTL bench      --        --        --        --        --   --
   31   Flush ECO on release 1.0's layout   dff1311  routed         +0.582    0.00      +0.073    1 (*)     0    3.64
   32   Partial sign-off of the first edit  550abbc  sign-off       +0.321    0.00      +0.056    --        --   3.64
   33   make signoff, release 1.1           dff1311  sign-off       +0.321    0.00      +0.056    --        0    3.64
   34   CI from a clean clone               236fac0  routed         +0.582    0.00      +0.073    1 (*)     0    --
   35   Gated RTL, trial layout and power   --       routed         +0.150    0.00      --        --        --   --
   36   Release 1.2, first build            b95bafe  routed         +0.179    0.00      +0.094    2,252     0    --
   37   make signoff, release 1.2           3b60217  sign-off       +0.070    0.00      +0.073    --        0    3.74
   38   CI from a clean clone               8883218  routed         +0.206    0.00      +0.100    1,655     0    --
   39   make ci and views, release 1.2      41ef172  routed         +0.206    0.00      +0.100    1,655     0    --
   40   CI in a file system of 3.86 GB      9dc84e3  routed         +0.206    0.00      +0.100    1,655     0    --
   41   Leaf gates split, groups of 32      5a15b50  clock tree     --        --        --        --        --   --
   42   Leaf gates split, groups of 8       5a15b50  clock tree     --        --        --        --        --   --
   43   Groups of 32, strong buffers only   5a15b50  clock tree     --        --        --        --        --   --
   44   Strong buffers only                 5a15b50  clock tree     --        --        --        --        --   --
   45   make signoff on a clean clone       2b74ac5  sign-off       +0.070    0.00      +0.073    --        0    3.74
   46   CI in a file system of 3.86 GB      3a9fd43  routed         +0.206    0.00      +0.100    1,655     0    --
   47   Trunk, tree builder below taps      --       clock tree     --        --        --        --        --   --
   48   Gate copies, builder below taps     --       global route   --        --        --        1,902     --   --
   49   Own levels at their loads' centre   --       global route   --        --        --        1,477     --   --
   50   Nodes nearest the root              --       global route   --        --        --        2,174     --   --
   51   Copies of four flops                --       clock tree     --        --        --        --        --   --
   52   First level on buf_16, copies 80um  --       global route   --        --        --        1,907     --   --
   53   Repeaters every 350 um              --       global route   --        --        --        2,118     --   --
   54   Balancing chains of buffers         a0345de  global route   --        --        --        1,845     --   --
   55   Second balancing on global route    --       global route   --        --        --        1,862     --   --
   56   Release 1.3, first build            a0345de  routed         +0.165    0.00      +0.094    2,245     0    --
   57   Copies within 150 um                --       global route   --        --        --        1,989     --   --
   58   No layer range for clock nets       --       global route   --        --        --        1,319     --   --
   59   Layer range on long nets only       --       global route   --        --        --        1,797     --   --
   60   No wide rule                        --       global route   --        --        --        356       --   --
   61   Release 1.3 layout                  6417a5f  routed         +0.218    0.00      +0.096    356       0    --
   62   Partial sign-off of run 56          58a7449  sign-off       --        --        --        --        --   --
   63   make signoff, release 1.3 (FAIL)    73d4aba  sign-off       +0.107    0.00      +0.088    --        0    3.97
   64   make release-1.2                    3b60217  routed         --        --        --        --        0    --
   65   Release 1.3 views                   6417a5f  views          --        --        --        --        --   --
   66   CI on a clean clone, 3.86 GB        cefb12c  routed         +0.218    0.00      +0.096    356       0    --
   67   Copies of six flops within 60 um    --       global route   --        --        --        1,061     --   --
   68   Run 67 routed                       --       routed         +0.261    0.00      +0.089    1,061     0    --
   69   Copies of six flops, working copy   bf237ea  routed         +0.261    0.00      +0.089    1,061     0    --
   70   make signoff (FAIL: port buffer)    bf237ea  sign-off       +0.137    0.00      +0.085    --        0    4.03
   71   Clocks and rtl checks of run 68     --       sign-off       --        --        --        --        --   --
   72   CI on a clean clone                 bf237ea  routed         +0.261    0.00      +0.089    1,061     0    --
   73   Release 1.3 views of run 69         bf237ea  views          --        --        --        --        --   --
   74   make release-1.3                    bf237ea  routed         --        --        --        --        0    --
   75   Port nets kept from repair          --       routed         +0.038    0.00      +0.092    1,375     0    --
   76   Port buffers on the routed layout   3903add  routed         +0.261    0.00      +0.089    1,061     0    --
   77   make signoff (cut by a stop)        3903add  sign-off       --        --        --        --        --   --
   78   CI on a clean clone, 3.86 GB        0d40ade  routed         +0.261    0.00      +0.089    1,061     0    --
   79   Release 1.3 views of run 76         3903add  views          --        --        --        --        --   --
   80   ECO and final stages again          72719d4  routed         +0.261    0.00      +0.089    1,061     0    --
   81   make signoff, release 1.3           72719d4  sign-off       +0.137    0.00      +0.085    --        0    4.03
   82   CI, 3.86 GB (FAIL: disk full)       72719d4  routed         --        --        --        1,061     0    --
   83   CI on a clean clone, 3.86 GB        7b24778  routed         +0.261    0.00      +0.089    1,061     0    --
   84   make release-1.3                    72719d4  routed         --        --        --        --        0    --
   85   CI on a clean clone, 3.86 GB        c8b584c  routed         +0.261    0.00      +0.089    1,061     0    --
   86   First layout of the mended RTL      933bf89  routed         +0.304    0.00      +0.086    4,144     0    --
   87   Clock wires estimated on Metal4     933bf89  tree stage     --        --        --        --        --   --
   88   Clock layers set before balancing   2743f7e  routed         +0.359    0.00      +0.091    5,291     0    --
   89   Layout of the reviewed RTL          997240b  routed         +0.409    0.00      +0.096    6,051     0    --
   90   Sign-off checks on run 88 (FAIL:    2743f7e  sign-off part  --        --        --        --        --   --
        slew)
   91   Routed repair with a slew margin    a79f4a3  routed         +0.410    0.00      +0.095    6,051     0    --
   92   make signoff (FAIL: hold path)      7c28a88  sign-off       --        --        -0.012    --        0    --
   93   CI, 3.86 GB (FAIL: disk full)       7c28a88  routed         +0.410    0.00      +0.095    6,051     0    --
   94   CI, 3.86 GB (FAIL: proof room)      7558211  routed         +0.410    0.00      +0.095    6,051     0    --
   95   Release 1.4 views of run 91         a79f4a3  views          --        --        --        --        --   --
   96   CI on a clean clone, 3.86 GB        616f542  routed         +0.410    0.00      +0.095    6,051     0    --
   97   make release-1.3                    72719d4  routed         --        --        --        --        0    --
   98   Routed repair with 0.12 ns of hold  64f257f  routed         +0.409    0.00      +0.126    6,051     0    --
   99   make signoff, release 1.4           64f257f  sign-off       +0.332    0.00      +0.055    --        0    4.12
   100  CI on a clean clone, 3.86 GB        64f257f  routed         +0.409    0.00      +0.126    6,051     0    --
   101  Release 1.4 views of run 98         64f257f  views          --        --        --        --        --   --
   102  make bench on the mended RTL        8667a44  bench          --        --        --        --        --   --
   103  First layout of the mended RTL      8667a44  routed         +0.404    0.00      +0.123    2,407     0    --
        (FAIL: clock insertion)
   104  Third tree level of five loads      8727ef6  routed         +0.110    0.00      +0.121    2,041     0    --
   105  Setup margin in shift slow          0548446  routed         +0.442    0.00      +0.121    2,041     0    --
   106  make signoff, release 1.5           0548446  sign-off       +0.312    0.00      +0.110    --        0    4.11
   107  CI on a clean clone, 3.86 GB        0548446  routed         +0.442    0.00      +0.121    2,041     0    --
   108  Release 1.5 views of run 105        0548446  views          --        --        --        --        --   --
   109  make release-1.5                    0548446  routed         --        --        --        --        0    --
   110  CI on a clean clone, 3.86 GB        f895cd6  routed         +0.442    0.00      +0.121    2,041     0    --
   111  make lanes-one-bench, LANES = 1     27d5dbd  bench          --        --        --        --        --   --
   112  CI on a clean clone, 3.86 GB        52e76d4  routed         +0.442    0.00      +0.121    2,041     0    --
   113  CI on a clean clone, 3.86 GB        219ee7e  routed         +0.442    0.00      +0.121    2,041     0    --
   ===  ==================================  =======  =============  ========  ========  ========  ========  ===  =========

The records are:

* 001_first_synthesis.rst
* 002_first_placement.rst
* 003_memory_registers.rst
* 004_registers_on_pins.rst
* 005_write_fifo.rst (a testbench run, not a layout run)
* 006_outline_for_62.rst (runs 6 and 7)
* 007_first_clock_tree_and_global_route.rst (run 8)
* 008_first_routed_signoff.rst (runs 10 to 12)
* 009_outline_62.rst (runs 13 to 18)
* 010_closure_layout.rst (runs 19 to 21)
* 011_closure_signoff.rst (runs 22 and 23)
* 012_capacitance_margin.rst (runs 24 to 29)
* 013_flush_eco.rst (runs 30 to 34)
* 014_clock_gating.rst (runs 35 to 38)
* 015_ci_disk_and_clock_trials.rst (runs 39 to 46)
* 016_clock_structure.rst (runs 47 to 85)
* 017_buffer_choice_and_crossings.rst (runs 86 to 101)
* 018_core_reset_record.rst (runs 102 to 110)
* 019_lanes_one.rst (runs 111 to 113)
* releases.rst (the releases, their commits and how each builds)

(*) Tracks over the global router's adjusted capacity; no gcell edge is short of real
tracks. For runs 31 and 34 it is the ECO's incremental route of its touched nets. From run 13 on, overflow is that of the first global route, before repair reroutes,
and runs 13 to 18 give placement slack with ideal clocks, runs 19 and 21 routed slack, worst
over both modes. Run 11's setup is the worst over both modes and all corners, recovery included.

Run 9 is continuous integration on a clean clone with an empty HOME (13 minutes 46 seconds);
its synthesis reads undefined values as fixed for the equivalence proof, which made the
netlist 0.15% larger and moved core_clk from +0.22 to +0.21 ns.
