include = "signoff/spey_dfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/spey_dfe/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/spey_dfe/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/spey_dfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spey_dfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spey_dfe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"
