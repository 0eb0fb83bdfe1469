# One corner per session, because with several loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

read_db $results/6_final.odb
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typ { set libraries $::env(LIB_FILES) }
  default { utl::error FLW 951 "Unknown corner $corner." }
}
foreach library $libraries {
  read_liberty $library
}

# CONSTRAINTS
# The SDC has no driving cell, which write_timing_model would otherwise count into every arc.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name spey_dfe_$corner -cell_name spey_dfe $views/spey_dfe_$corner.lib

# ABSTRACT
if { $corner eq "typ" } {
  write_abstract_lef -bloat_occupied_layers $views/spey_dfe.lef
}
