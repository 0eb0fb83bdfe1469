# Usage: sta -no_init -exit flow/sky130/report.tcl, with NETLIST, SDC and REPORT in the environment.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_name sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib

read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design spey_dfe
read_sdc $::env(SDC)

# The SRAM has a typical view only, so its delays take a further 10% at the slow corner.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_name]

# CELLS AND AREA
set cells 0
set logic_cells 0
set area 0.0
set logic_area 0.0
set macros 0
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set lib_cell [get_property $inst liberty_cell]
  set name [get_name $lib_cell]
  set cell_area [get_property $lib_cell area]
  incr cells
  set area [expr {$area + $cell_area}]
  if { $name eq $sram_name } {
    incr macros
  } elseif { ![regexp {__(buf|clkbuf|conb)_} $name] } {
    incr logic_cells
    set logic_area [expr {$logic_area + $cell_area}]
  }
}

# TIMING
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

set report [open $::env(REPORT) w]
puts $report "sky130hd reference of spey_dfe, synthesized at 11.11 ns, timed at ss_100C_1v60"
puts $report "The SRAM is timed on its typical view with a 10% late derate, so its paths are estimates."
puts $report [format "cells %d" $cells]
puts $report [format "cells_without_buffers_and_ties %d" $logic_cells]
puts $report [format "sram_macros %d" $macros]
puts $report [format "area_um2 %.0f" $area]
puts $report [format "area_without_buffers_and_ties_um2 %.0f" $logic_area]
puts $report [format "setup_slack_ns %.3f" [sta::time_sta_ui $setup]]
puts $report [format "hold_slack_ns %.3f" [sta::time_sta_ui $hold]]
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
