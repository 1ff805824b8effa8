# ladyfish_dnc: limits of the specification

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 105,000 instances
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core_clk period
max_delay_ns = 9.259

# Functional clocks: 3% of each period for setup, 50 ps for hold.
# optional: a design may have no generated clock under a master
[[timing.clock]]
name           = ["core_clk", "core_clk_*"]
modes          = ["func"]
optional       = true
period_ns      = 9.259
uncertainty_ns = [0.050, 0.278]

[[timing.clock]]
name           = ["vin_clk", "vin_clk_*"]
modes          = ["func"]
optional       = true
period_ns      = 13.468
uncertainty_ns = [0.050, 0.405]

[[timing.clock]]
name           = ["vout_clk", "vout_clk_*"]
modes          = ["func"]
optional       = true
period_ns      = 13.468
uncertainty_ns = [0.050, 0.405]

[[timing.clock]]
name           = ["mem_clk", "mem_clk_*"]
modes          = ["func"]
optional       = true
period_ns      = 10.000
uncertainty_ns = [0.050, 0.300]

[[timing.clock]]
name           = ["cfg_clk", "cfg_clk_*"]
modes          = ["func"]
optional       = true
period_ns      = 40.000
uncertainty_ns = [0.050, 1.200]

# Scan shift: every domain runs on cfg_clk
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.000
uncertainty_ns = [0.050, 1.200]

# Video in: the receiver forwards vin_clk with the data
[[timing.port]]
name     = ["vin_*"]
modes    = ["func"]
input_ns = [1.0, 5.4]
against  = "pin"

[[timing.port]]
name      = ["vout_*"]
modes     = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan shift: half of the cfg_clk period at every port
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput: one field line of 1,920 output pixels in 1,920 core_clk cycles
[[goal]]
figure = "bench_field_line_cycles"
max    = 1920

# Outline fixed at RTL freeze: the L's bounding box that gives 62% utilization
# over the L (5000 x 2740.48 um), with room for grid rounding
[[goal]]
figure = "die_area_um2"
min    = 13675000
max    = 13730000
