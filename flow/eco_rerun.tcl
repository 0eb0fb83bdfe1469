# ECO STAGE
# Loads the routed database that the routing stage saved before the ECO, 5_2_route_pre_eco.odb (detailed routing
# and the post-route antenna rounds done), as ORFS's detail_route.tcl loads its input, builds the router's arguments
# as that script does, runs the post-route antenna rounds and the ECO (eco.tcl), and writes 5_2_route.odb. make
# route and make final run it after the routing stage, and make eco runs it again on a saved routing stage after a
# change in eco.tcl or eco_hold.tcl; make then runs the finishing stages.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# The router's arguments, built as ORFS's detail_route.tcl builds them, for the ECO's detailed_route.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

set flow_dir [file dirname [info script]]
source [file join $flow_dir antennas.tcl]
source [file join $flow_dir eco.tcl]

check_antennas -report_file $env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
set done [open $::env(RESULTS_DIR)/5_2_route_eco.done w]
puts $done "5_2_route.odb written by the ECO stage (eco_rerun.tcl)"
close $done
