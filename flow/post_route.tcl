# POST-ROUTE HOOK
# The routing stage ends at the routed database before the timing ECO: the post-route antenna rounds run, and the
# result is saved as 5_2_route_pre_eco.odb (ORFS then writes the same design as 5_2_route.odb). The ECO runs in a
# session of its own that loads this database (eco_rerun.tcl, from make route, make final and make eco alike), so
# a clean build and an ECO rerun on a saved routing stage run the same steps on the same input.
set flow_dir [file dirname [info script]]
source [file join $flow_dir antennas.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
