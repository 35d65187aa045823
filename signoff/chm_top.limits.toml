# ============================================================================
# chm_top.limits.toml    Channel matrix top limits from the specification
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 28000                       # ceiling: twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                   # 1.5% of the 3% per rail; the band partitions take the rest

[routing]
top_layer        = "TopMetal1"      # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------- clocks ---
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.5
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["smp_clk"]
modes          = ["func"]
period_ns      = 48.876
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["*"]
modes          = ["capture", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.255]

# ---------------------------------------------------------------- ports ----
[[timing.port]]
name     = ["smp_data*", "smp_valid"]
modes    = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = ["obs_*"]
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name      = ["epoch_in", "pps_out"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name       = ["*"]                  # scan and test ports, and every port in the test modes
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ---------------------------------------------------------------- goals ----
[[goal]]
figure = "bench_pass_cycles"        # longest 256-sample pass in the workload run
max    = 68

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 4784.16 x 3417.12 um, 1.4:1
max    = 16348049
