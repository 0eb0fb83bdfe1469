# Usage: openroad -no_init -exit flow/sky130/report.tcl, with NETLIST, SDC, REPORT, BUFFERED and FLOW_HOME in the environment.

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_name sky130_sram_1kbyte_1rw1r_32x256_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lib $sram_dir/lib/${sram_name}_TT_1p8V_25C.lib

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/$sram_name.lef
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design spey_dfe
read_sdc $::env(SDC)

# The SRAM has a typical view only, so its delays take a further 10% at the slow corner.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_name]

# CELLS AND AREA
proc count_cells {} {
  global sram_name
  set count [dict create cells 0 logic_cells 0 buffers 0 ties 0 macros 0 area 0.0 logic_area 0.0]
  foreach inst [get_cells *] {
    set lib_cell [get_property $inst liberty_cell]
    set name [get_name $lib_cell]
    set cell_area [get_property $lib_cell area]
    dict incr count cells
    dict set count area [expr {[dict get $count area] + $cell_area}]
    if { $name eq $sram_name } {
      dict incr count macros
    } elseif { [regexp {__conb_} $name] } {
      dict incr count ties
    } elseif { [regexp {__(buf|clkbuf)_} $name] } {
      dict incr count buffers
    } else {
      dict incr count logic_cells
      dict set count logic_area [expr {[dict get $count logic_area] + $cell_area}]
    }
  }
  return $count
}

set synthesized [count_cells]
set synthesized_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]

# BUFFER TREES
# Without placement, repair_design resizes drivers but inserts no buffer. Nets above 32 loads
# are therefore split into balanced trees of buf_8 first, because several nets of 43 to 51
# loads stay over their limits at the largest size of their gate. Clock nets stay ideal, and
# tie nets are constants.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
set tree_buffer sky130_fd_sc_hd__buf_8
set loads_per_buffer 32
set tree_count 0
set tree_nets {}

foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if { [llength $loads] <= $loads_per_buffer } {
    continue
  }
  if { [llength [get_property [lindex $loads 0] clocks]] > 0 } {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { $driver ne "" && [regexp {__conb_} [get_property [get_cells -of_objects $driver] ref_name]] } {
    continue
  }
  lappend tree_nets "[get_full_name $net] [llength $loads]"

  while { [llength $loads] > $loads_per_buffer } {
    set groups [expr {([llength $loads] + $loads_per_buffer - 1) / $loads_per_buffer}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set inputs {}
    # insert_buffer crashes in its name uniquifier (signal 11) unless names are given.
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set buffer [insert_buffer -buffer_cell $tree_buffer -load_pins $group \
                    -buffer_name fanout_buffer -net_name fanout_net]
      lappend inputs [get_pins -of_objects $buffer -filter "direction==input"]
      incr tree_count
    }
    set loads $inputs
  }
}

# No wire load model is set, so nets carry pin capacitance only.
repair_design

set buffered [count_cells]
write_verilog $::env(BUFFERED)

# TIMING
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failing [sta::endpoint_violation_count max]
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end [get_full_name [get_property $worst endpoint]]

# Worst slack of each unit, by the instance path of its endpoints
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$sram_name" *] -filter "direction==input"] {
  if { [llength [get_property $pin clocks]] == 0 } {
    lappend sram_inputs $pin
  }
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] $sram_inputs] {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] || $slack > 1e6 } {
    continue
  }
  set unit [file dirname [file dirname [get_full_name $pin]]]
  if { $unit eq "." } {
    set unit spey_dfe
  }
  if { ![info exists unit_slack($unit)] || $slack < $unit_slack($unit) } {
    set unit_slack($unit) $slack
  }
}

# LIMITS
# The SRAM's address and mask inputs have a limit of 0.04 ns, the edge of its tables, which no
# driver meets at ss. Those misses are counted apart.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set sram_slew_violations 0
foreach pin $sram_inputs {
  if { [regexp {/(addr|wmask)[01]\[} [get_full_name $pin]] && [get_property $pin slew_max] > 0.04 } {
    incr sram_slew_violations
  }
}

set report [open $::env(REPORT) w]
puts $report "sky130hd reference of spey_dfe, synthesized at 11.11 ns, timed at ss_100C_1v60 without placement or wires"
puts $report "The SRAM is timed on its typical view (TT_1p8V_25C) with a 10% late derate, so its paths are estimates."
puts $report "Nets above $loads_per_buffer loads are buffered by trees of buf_8, then repair_design sizes to the Liberty limits."
puts $report [format "buffer_trees %d, %d buffers: %s" [llength $tree_nets] $tree_count [join $tree_nets ", "]]
foreach {label count} [list synthesized $synthesized buffered $buffered] {
  puts $report [format "%s_cells %d" $label [dict get $count cells]]
  puts $report [format "%s_cells_without_buffers_and_ties %d" $label [dict get $count logic_cells]]
  puts $report [format "%s_buffers %d" $label [dict get $count buffers]]
  puts $report [format "%s_ties %d" $label [dict get $count ties]]
  puts $report [format "%s_area_um2 %.0f" $label [dict get $count area]]
  puts $report [format "%s_area_without_buffers_and_ties_um2 %.0f" $label [dict get $count logic_area]]
}
puts $report [format "sram_macros %d" [dict get $buffered macros]]
puts $report [format "synthesized_setup_slack_ns %.3f" $synthesized_setup]
puts $report [format "setup_slack_ns %.3f" $setup]
puts $report [format "hold_slack_ns %.3f" $hold]
puts $report [format "setup_failing_endpoints %d" $failing]
puts $report "worst_path_start $worst_start"
puts $report "worst_path_end $worst_end"
puts $report [format "max_slew_violations %d, %d of them on SRAM address and mask pins" $slew_violations $sram_slew_violations]
puts $report [format "max_capacitance_violations %d" $cap_violations]
puts $report "unit_setup_slack_ns"
foreach unit [lsort [array names unit_slack]] {
  puts $report [format "  %-40s %8.3f" $unit $unit_slack($unit)]
}
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -violators
