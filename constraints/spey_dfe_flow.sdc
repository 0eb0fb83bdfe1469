source $::env(FUNC_SDC)

# SCAN AND TEST INPUTS
# The flow times shift paths and the reset bypass at the functional period so that they get hold repair, so test_mode and scan_en are left free.
unset_case_analysis [get_ports {test_mode scan_en}]
