read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_STEM).slow.spef
# adjust_rc scales the extracted values, not the last adjusted ones (run 13's fast SPEF came out at 0.786).
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_STEM).fast.spef
