# ============================================================================
# ladyfish_dnc.toml : sign-off configuration of the ladyfish_dnc block
# ============================================================================

include  = ["signoff/ladyfish_dnc.limits.toml", "signoff/ladyfish_dnc.power.toml"]
design   = "signoff/design.json"

# Every time-out is tripled for about 180,000 cells, since a whole run of
# 145,000 cells on this kit took 54 minutes
patience = 3

# Build and stage of the layout, e.g. -D build=build/flow/ci -D stage=3_place
[vars]
build    = "build/flow"
layout   = "$build/orfs/results/ihp-sg13g2/ladyfish_dnc/base"
stage    = "6_final"
previous = "build/releases/1.1/src/build/eco1/orfs/results/ihp-sg13g2/ladyfish_dnc/base"

[files]
synth = "$build/synth/ladyfish_dnc.v"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"

# ----------------------------------------------------------------------------
# Release 1.1's abstract held
# ----------------------------------------------------------------------------

# Release 1.2 is a new full build that chip integration takes with release
# 1.1's LEF geometry, so the outline, the pins and their order stay. make
# signoff builds release 1.1's final database from its commit first.
[frozen]
start = "$previous/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Power at the workload
# ----------------------------------------------------------------------------

# Release 1.1 used 190.2 mW at the workload; clock gating is to save 16%
[[goal]]
figure = "power_mw"
max    = 160

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Project bench beside the locked one
# ----------------------------------------------------------------------------

# Buffer choice, root gate stop, core reset and source reset cases at the ports
[[extra_bench]]
top       = "notice_tb"
files     = ["tests/notices/notice_pkg.sv", "tests/notices/notice_memory.sv", "tests/notices/notice_source.sv",
             "tests/notices/notice_sink.sv", "tests/notices/notice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=field_pending", "+test=gate_stop_record", "+test=source_reset", "+test=status_events",
             "+test=core_reset_waiting", "+test=core_reset_complete"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The memory's Liberty gives A_DOUT a limit of 6.4e-14 pF where 64 fF is meant,
# so these pins are held to the 64 fF that both modes' constraints set on them
[[timing.macro_pin]]
name   = ["*.u_macro/A_DOUT*"]
reason = "the memory's Liberty states the read data limit in the wrong unit, 0.064 fF for 64 fF, which no wire meets"

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# Feed points are in ladyfish_dnc.power.toml, where the chip's TopMetal2 straps
# cross the TopMetal1 straps
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain root, and at each chain's head and tail"

# ----------------------------------------------------------------------------
# AXI fields fixed by the burst format
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb",
          "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every burst is INCR with 16 beats of 8 full bytes, writes use ID 0, and cache and protection attributes are fixed"

[[allow]]
what   = "unread_input"
names  = ["axi_bid"]
reason = "all writes use ID 0, so B responses return in burst order and their ID is not needed"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_vin_n", "rst_vout_n", "rst_mem_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each domain reset asserts asynchronously and is released by reset_sync in that domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_vin_n", "rst_vout_n", "rst_mem_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in test mode every reset synchronizer is bypassed to rst_cfg_n, which the tester holds high through the shift"

# Out-of-reset flag of each event source, seen through the event's synchronizer
[[crossing]]
scheme = "reset"
from   = ["*_event.src_ready", "u_*.u_event.src_ready"]
reason = "the source side's out-of-reset flag crosses through the event synchronizer and masks the toggle while that side is reset"

# Reset of each event source, into the destination's chain that masks the toggle
[[crossing]]
scheme = "reset"
from   = ["u_vin_reset.stage_2", "u_core_root_reset.stage_2", "u_core_reset.g_copies.stage_3*",
          "u_mem_reset.stage_2", "u_vout_reset.stage_2"]
modes  = ["func"]
reason = "a source domain's synchronized reset clears the two-flop chain on the destination clock that holds the edge detector while the source is reset, so a reset of any length masks the toggle's return to 0"

# The monitor holds the vin domain in reset through that domain's reset synchronizer
[[crossing]]
scheme = "reset"
from   = ["u_clock_control.vin_monitor_reset_n"]
reason = "the input clock monitor asserts the vin reset asynchronously and u_vin_reset releases it on vin_clk"

# ----------------------------------------------------------------------------
# Asynchronous FIFOs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*_fifo.wr_sent_gray", "*_fifo.rd_pointer_gray"]
reason = "Gray pointers that step by one bit, each through a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*_fifo.wr_request", "*_fifo.wr_acknowledge", "*_fifo.rd_request", "*_fifo.rd_acknowledge"]
reason = "flush request and acknowledge of each side, through a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "qualified"
from   = ["*_fifo.storage"]
reason = "FIFO words are read only after the write pointer that published them has crossed, so they are stable for two read clocks"

# ----------------------------------------------------------------------------
# Events, held buses and configuration loads
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*_event.src_toggle", "u_*.u_event.src_toggle"]
reason = "one toggle per event, spaced so that the destination sees every change, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_*.src_held"]
reason = "held bus, captured on the pulse of its own event synchronizer two destination cycles after it last changed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.core_load_request", "u_cfg.mem_load_request", "u_cfg.vout_load_request"]
reason = "configuration load request, held until the domain acknowledges, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_*_config.loaded", "u_*_config.load_ack"]
reason = "loaded flag and acknowledge of each domain's copy, through the register file's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.config_valid"]
reason = "valid mark of the committed set, held from COMMIT to a cfg reset, through a two-flop synchronizer on vout_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.core_committed", "u_cfg.mem_committed", "u_cfg.vout_committed"]
reason = "the committed set is held while its load is pending and is captured on the synchronized request's rise"

# ----------------------------------------------------------------------------
# Clock control
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.core_run"]
reason = "CTRL.CORE_RUN reaches the root gate enable through two flops on the ungated core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_control.u_sync_run.stable"]
reason = "the synchronized root gate enable is read back as status through a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_control.vin_toggle"]
reason = "the vin_clk toggle flop of the input clock monitor, through a two-flop synchronizer on the ungated core_clk"
