include = "signoff/ddc_channel.limits.toml"
design = "designs/ddc_channel.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/ddc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ddc_channel_shift.sdc"]
