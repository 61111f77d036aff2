# =============================================================================
# dmt_ec_rev2.toml : sign-off configuration of layout revision 2
# =============================================================================
include = "signoff/dmt_ec.limits.toml"
design = "build/rev2/src/design.json"

# The ECO's build folder, and the release 1.2 database that it starts from
[vars]
flow = "build/rev2"
start = "build/flow"

# The synthesized netlist is the patched RTL's, so equivalence and the RTL
# comparison judge revision 2
[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# =============================================================================
# Frozen design
# =============================================================================

# Every start cell keeps its place. The new registers join the clock trees
# as sinks, and the gates of the old read data cones are removed, so both
# are excepted by name.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "cln_clipped*", "u_regs.clipped_q*", "_180737_", "_180739_", "_180743_",
    "_180747_", "_180750_", "_180752_", "_180756_", "_180760_", "_180762_",
    "_180763_", "_180765_", "_180767_", "_180768_", "_180770_", "_180772_",
    "_180774_", "_180775_", "_180777_", "_180779_", "_180780_", "_180782_",
    "_180784_", "_180786_", "_180788_", "_180790_", "_180791_", "_180793_",
    "_180795_", "_180798_", "_180802_", "_180804_", "_180805_", "_180807_",
    "_180809_", "_180810_", "_180812_", "_180814_", "_180815_", "_180817_",
    "_180820_", "_180822_", "_180823_", "_180824_", "_180826_", "_180831_",
    "_180834_", "_180836_", "_180838_", "_180840_", "_180843_", "_180845_",
    "hold26317", "hold26318", "hold26377", "hold26378", "hold26379",
    "hold27045", "hold27046", "hold27047", "place13650"
]
reason = "the ECO adds the registers cln_clipped and u_regs.clipped_q, which join the clk_qtr and clk_half trees as sinks, and removes the 60 gates of the old read data cones of s_axi_rdata[0] and [1] that lost their loads, listed by the rev2 stage in reports/rev2_removed.txt"

# Planned size of the change (specification, section 13.3)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# =============================================================================
# As in dmt_ec.toml
# =============================================================================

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
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and its release is synchronized by u_clock_reset.u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the domain resets follow rst_n through the bypass muxes, as scan test requires"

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
