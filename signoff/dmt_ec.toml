# =============================================================================
# dmt_ec.toml : sign-off configuration of dmt_ec
# =============================================================================
include = "signoff/dmt_ec.limits.toml"
design = "design.json"

# The flow's build folder; a copy of a finished run can be judged with
# -D flow=FOLDER while the flow goes on
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# The kit's own SRAM views, since the flow platform's copies give A_DOUT a
# maximum capacitance of zero
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dmt_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_ec_shift.sdc"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is synchronized on clk_core by u_clock_reset.u_reset_sync for assertion and release, and every reset follows the synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the domain resets follow rst_n through the bypass muxes, as scan test requires"

# =============================================================================
# Clocks
# =============================================================================

[[timing.offset]]
name = ["u_clock_reset.half_divider_q*", "u_clock_reset.qtr_divider_q*"]
reason = "the divider registers are clock generators clocked from the root ahead of the trees (specification, section 2.1); in shift mode rst_n reaches their data input through the phase counter's reset window, while the scan clock muxes bypass them, so their value reaches no register there"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what = "constant_output"
names = ["s_axi_rresp", "s_axi_bresp[0]"]
reason = "reads always answer OKAY, and writes answer OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte offset within a word is not decoded"
