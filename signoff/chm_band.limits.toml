# ============================================================================
# chm_band.limits.toml    Band partition limits from the specification
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 30000                       # ceiling: twice the 15,000-cell estimate

[limits]
ir_drop_pct = 1.5                   # 1.5% of the 3% per rail; the top takes the rest

[routing]
top_layer        = "Metal5"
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
name           = ["*"]
modes          = ["capture", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.255]

# ---------------------------------------------------------------- goals ----
[[goal]]
figure = "bench_pass_cycles"        # longest 256-sample pass in the workload run
max    = 68

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 1634.40 x 1228.50 um at 52% starting utilization
max    = 2007861
