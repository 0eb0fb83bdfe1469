source $::env(TREE_SDC)

# SCAN AND TEST INPUTS
# Used only for hold repair after the clock tree. With test_mode and scan_en free, the shift paths and the reset
# bypass are timed at the functional period, so they get hold repair too. Setup is repaired with them held,
# because at 7.14 ns the scan enable's fanout and the bypass would take the whole repair, while shift mode runs
# at 40 ns.
unset_case_analysis [get_ports {test_mode scan_en}]
