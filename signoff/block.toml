# ----------------------------------------------------------------------
# block.toml
# Sign-off settings that both levels share
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Long-life views
# ----------------------------------------------------------------------

# Built by view/make_view.tcl into build/view
[[corner]]
name = "slow_1p08V_125C"
lib  = "build/view/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/view/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/view/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow_1p08V_125C = "build/view/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "build/view/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/view/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow_1p08V_125C = "build/view/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "build/view/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/view/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Shift keeps the functional budgets, so that every port stays constrained.
[[timing.port]]
name      = "s_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "d_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "r_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# A quarter of the chain clock's period lies outside the block.
[[timing.port]]
name       = "scan_in*"
modes      = ["func", "shift"]
input_pct  = [0.0, 25.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func", "shift"]
output_pct = [0.0, 25.0]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "in clk each reset enters a two-stage synchronizer that asserts and releases at clk edges; in reg_clk it clears a two-stage synchronizer at once and is released at reg_clk edges; rst_n also masks s_ready and d_valid at the ports"

# In shift the reset bypass takes the pins straight to the flip-flops, and
# the tester holds them inactive while the chains shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester holds both resets inactive during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_level"]
reason = "register request level, two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.ack_level"]
reason = "register acknowledge level, two-stage synchronizer into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_bridge.rdata_hold"]
reason = "holding registers, stable while the request or acknowledge level is high, taken on the synchronized level"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan twins after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["r_wdata[31]"]
reason = "no register has a field in bit 31, and the interface ignores that bit on every write"
