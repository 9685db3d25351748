include = "signoff/ire_top.limits.toml"
design = "designs/ire_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
