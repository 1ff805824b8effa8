# ============================================================================
# ladyfish_dnc.toml : sign-off configuration of the ladyfish_dnc block
# ============================================================================

include = "signoff/ladyfish_dnc.limits.toml"
design  = "signoff/design.json"

[files]
synth = "build/flow/synth/ladyfish_dnc.v"
def   = "build/flow/orfs/results/ihp-sg13g2/ladyfish_dnc/base/6_final.def"
gds   = "build/flow/orfs/results/ihp-sg13g2/ladyfish_dnc/base/6_final.gds"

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
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
