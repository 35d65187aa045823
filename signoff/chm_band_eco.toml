# ============================================================================
# chm_band_eco.toml    Sign-off configuration of the band after the kit ECO
# ============================================================================

include = ["signoff/chm_band.limits.toml", "signoff/chm_band.power.toml"]
design  = "designs/chm_band.json"

[files]
synth = "build/chm_band/synth.v"
odb   = "build/chm_band_eco/final.odb"
gds   = "build/chm_band_eco/final.gds"

# ------------------------------------------------------------- kit views ----
# The updated copy of the kit from make kit-update. The standard-cell LEF
# is not changed by the update and comes from the installed platform.
[platform]
lef = ["build/eco/kit/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib  = "build/eco/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/eco/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/eco/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

# ---------------------------------------------------------------- frozen ----
# Placement is not kept, because resized and new cells are legalized. The
# SRAMs' places are held by check-frozen-chm_band.
[frozen]
start  = "build/chm_band/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit update bans sg13g2_buf_1, sg13g2_inv_1, sg13g2_a22oi_1 and the delay cells, so each is replaced in place by sg13g2_buf_2, sg13g2_inv_2 or sg13g2_a221oi_1 with C1 tied low by an sg13g2_tielo, and timing is repaired with allowed cells on the updated capacitance"

# The tables below are those of the band's own configuration.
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
to     = ["u_ring.u_live_sync.*"]
reason = "the sample side's reset state reaches the core domain as its own synchronized flag"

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
