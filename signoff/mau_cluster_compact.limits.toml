# ==============================================================================
# mau_cluster_compact.limits.toml : sign-off limits of the compact derivative
# ==============================================================================

# The cluster's function, clocks, modes, port budgets, layers and supply, on
# a smaller outline.

kind  = "block"
kit   = "asap7"
cells = 100000

# The compact block leaves the chip's grid above its bumps at least 0.7
# points of the 3% at 1.25 times the functional workload's power. Static
# drop is linear in current, so 2.3% at 1.25 times is held as 1.84% at that
# power.
[limits]
ir_drop_pct = 1.84

[power]
mode = "func"

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift", "capture"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["hdr_in_*"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["hdr_out_*"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads
[[timing.port]]
name   = ["clk", "hclk"]
modes  = ["func", "shift", "capture", "bist"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift", "capture", "bist"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_packet"
max    = 2.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die 1.4:1, sized for 65% utilization: 19,515 um2 of standard cells and
# macros (55.9% of the 34,910 um2 core of the 56% outline) need 30,023 um2 of
# core, 205.0 x 146.4 um, with margins of 8 rows and 56 sites
[[goal]]
figure = "die_area_um2"
max    = 31820
