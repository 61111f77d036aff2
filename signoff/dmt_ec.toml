# =============================================================================
# dmt_ec.toml : sign-off configuration of dmt_ec
# =============================================================================
include = "signoff/dmt_ec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dmt_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_ec_shift.sdc"]
