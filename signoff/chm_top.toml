# ============================================================================
# chm_top.toml    Sign-off configuration of the channel matrix top
# ============================================================================

include = ["signoff/chm_top.limits.toml", "signoff/chm_top.power.toml"]
design  = "designs/chm_top.json"

# The top's gate-level runs simulate four band netlists beside its own.
patience = 3

# The routed band's views; before routing the top reads those of its tree.
[vars]
band_views = "build/chm_band/views"

[files]
synth = "build/chm_top/synth.v"
odb   = "build/chm_top/final.odb"
gds   = "build/chm_top/final.gds"

# ---------------------------------------------------------------- modes ----
[[mode]]
name = "func"
sdc  = ["flow/sdc/chm_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/chm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/chm_top.sdc"]

# --------------------------------------------------------------- macros ----
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "chm_band"
lef  = "$band_views/chm_band.lef"
gds  = "build/chm_band/final.gds"
lib  = { slow = "$band_views/chm_band_slow.lib", typical = "$band_views/chm_band_typ.lib", fast = "$band_views/chm_band_fast.lib" }

# ------------------------------------------------------------ crossings ----
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "smp_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "smp_rst_n", "apb_rst_n"]
modes  = ["capture", "shift"]
reason = "in the test modes the synchronizers are bypassed and the tester drives each reset in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_toggle", "u_apb.ack_toggle"]
stages = 3
reason = "APB toggle handshake, request into the core domain and acknowledge back, each through three stages so that a reset's change of a toggle arrives no earlier than the receiving side's link flag falls"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_global", "u_apb.hold_tracking",
          "u_apb.hold_loop", "u_apb.hold_code", "u_apb.hold_band", "u_apb.hold_error", "u_apb.hold_wide",
          "u_apb.hold_select", "u_apb.hold_readonly", "u_apb.hold_read",
          "u_apb.core_rdata", "u_apb.core_error"]
reason = "data only and without reset, loaded with the toggle's change and read only after the synchronized toggle has changed, and while either side is in reset the link flags clear both toggles and hold off every capture until the cleared toggles have settled"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.*", "u_apb_reset.*", "u_smp_reset.*"]
to     = ["u_apb.u_core_up_apb.stage1*", "u_apb.u_apb_up_core.stage1*", "u_time_base.u_smp_live.stage1*"]
reason = "the synchronized reset of a far domain clears only the first stage of a live flag (chm_live_sync), whose two further stages are reset by the local domain, so the flag rises and falls on the local clock and no other register sees the far reset"

[[crossing]]
scheme = "other"
from   = ["u_smp_reset.stage2"]
to     = ["u_band*.smp_rst_n"]
reason = "inside each band the sample side's reset reaches the core domain only through the first stage of the ring's sample-live flag (u_ring.u_live_sync), whose two further stages are reset by core_rst_n, as the band's sign-off lists"

# ----------------------------------------------------------------- scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched onto the declared ports after synthesis"

# ---------------------------------------------------------------- allow ----
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, and the register map ignores byte-address bits [1:0] (Malinau-CHM Interface Specification, Section 3.1)"

# ---------------------------------------------------------------- decks ----
# The deck's time grows with the die, which is eight times the band's
# (whose check with both rule sets took 33 minutes), and a release of over
# 10,000 cells leaves the extra rules out, so the top runs the main rules.
# The band runs both.
[decks]
extra_rules = false
