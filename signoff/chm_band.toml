# ============================================================================
# chm_band.toml    Sign-off configuration of the band partition
# ============================================================================

include = ["signoff/chm_band.limits.toml", "signoff/chm_band.power.toml"]
design  = "designs/chm_band.json"

[files]
synth = "build/chm_band/synth.v"
odb   = "build/chm_band/final.odb"
gds   = "build/chm_band/final.gds"

# ---------------------------------------------------------------- modes ----
[[mode]]
name = "func"
sdc  = ["flow/sdc/chm_band.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/chm_band.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/chm_band.sdc"]

# ------------------------------------------------------------ ports ----
# Every band port is registered inside the band. A core_clk input arrives
# 0.6 ns of top clock-to-output plus 2.0 ns of route after the clock, and an
# output leaves the same route and 0.6 ns of top setup. The samples and
# their reset come from top registers 3.4 mm away at most.
[[timing.port]]
name      = ["ctl_*", "evt_*", "code_*", "epoch_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name     = ["smp_data*", "smp_valid", "smp_rst_n"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name       = ["*"]                  # scan and test ports, and every port in the test modes
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# --------------------------------------------------------------- macros ----
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------ crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.written_gray_q"]
reason = "Gray-coded ring write pointer into the core domain"

[[crossing]]
scheme = "reset"
from   = ["smp_rst_n"]
to     = ["u_ring.u_live_sync.stage1*"]
reason = "smp_rst_n clears only the first stage of the sample-live flag (chm_live_sync), whose two further stages are reset by core_rst_n, so the flag rises and falls on core_clk and no other core register sees smp_rst_n"

# ------------------------------------------------------------ structure ----
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the band has no reset synchronizer or clock bypass of its own, since its resets arrive synchronized by the top's synchronizers, which take test_mode; the port is kept so that every band pin list matches the partition's interface"

# ----------------------------------------------------------------- scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched onto the declared ports after synthesis"
