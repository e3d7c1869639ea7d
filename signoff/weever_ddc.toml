include = "signoff/weever_ddc.limits.toml"
design = "designs/weever_ddc.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/weever_ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/weever_ddc_shift.sdc"]
