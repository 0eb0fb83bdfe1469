# TIMING ECO
# The repairs up to here read estimated wires. The routed wires are extracted now, with the corner factors that
# sign-off applies, and setup paths under ECO_SETUP_MARGIN are repaired by sizing cells and swapping pins. The
# repair ran only on a miss until run 18, which met setup by 0.017 ns here and at sign-off alike, while run 19's
# repair took -0.020 to +0.055 ns and sign-off read +0.054 ns; so it now runs under the margin. The changed nets
# are routed again in this session, because the router read saved routes on SRAM pins as non-orthogonal wires
# when it was restarted on the routed database (DRT-1010, run 09).
# The resizer's own buffering needs global routes in the session, which a routing session doesn't hold (RSZ-0074,
# run 10), so setup is repaired by sizing and pin swaps alone. Hold misses left after routing (run 14: two scan
# hops between clock-gate branches, -0.038 ns at fast) get a delay cell each at the failing pin. The global
# router follows the changes, so that the changed nets get new guides.
set eco_stem $::env(RESULTS_DIR)/5_2_route_eco
set ::clock_tree_built 1

# EXTRACTION
# Extraction rewrites the wires that it reads and drops the router's min-area patches, which left 19,435
# routing markers at sign-off, 19,426 of them min-area (run 11). It runs in a process of its own on the saved
# database.
set pre_eco_odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
orfs_write_db $pre_eco_odb
set ::env(ECO_ODB) $pre_eco_odb
set ::env(ECO_STEM) $eco_stem
exec $::env(OPENROAD_EXE) -no_init -exit [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $eco_stem.slow.spef
read_spef -corner fast $eco_stem.fast.spef

proc report_eco { label } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" $label $setup $hold $tns]
  return $setup
}

proc hold_endpoints { margin } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

# HOLD AS SIGN-OFF READS IT
# This session times the ports against the reference registers that write_sdc saved after the clock tree. Sign-off
# picks them again on the extracted layout, one corner at a time, and run 19 missed hold there by 0.006 ns at a
# scan input that this session read as met. eco_hold.tcl reads hold that way, in one process for each mode and
# corner, and its pins join this session's own list. A process that writes no list stops the ECO.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_runs {}
set hold_script [file join [file dirname [info script]] eco_hold.tcl]
set hold_command {}
foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  foreach corner {slow fast} {
    set list_file $::env(RESULTS_DIR)/5_2_route_eco_hold_${mode}_$corner.txt
    set log_file $::env(LOG_DIR)/5_2_route_eco_hold_${mode}_$corner.log
    file delete -force $list_file
    lappend hold_runs $mode $corner $list_file $log_file
    append hold_command "ECO_HOLD_CORNER=$corner ECO_HOLD_SDC='$sdc' ECO_HOLD_OUT='$list_file' " \
      "'$::env(OPENROAD_EXE)' -no_init -no_splash -threads 1 -exit '$hold_script' > '$log_file' 2>&1 &\n"
  }
}
append hold_command "wait\n"
exec sh -c $hold_command
set signoff_hold {}
foreach {mode corner list_file log_file} $hold_runs {
  if { ![file exists $list_file] } {
    error "ECO hold list for $mode at $corner was not written, see $log_file"
  }
  set file [open $list_file]
  foreach line [split [read $file] \n] {
    if { [llength $line] != 2 } {
      if { [string trim $line] ne "" } { error "ECO hold list $list_file: unparsed line '$line'" }
      continue
    }
    lassign $line name slack
    if { ![dict exists $signoff_hold $name] || [dict get $signoff_hold $name] > $slack } {
      dict set signoff_hold $name $slack
    }
  }
  close $file
}
puts "ECO hold as sign-off reads it: [dict size $signoff_hold] pins under $hold_margin ns"
dict for {name slack} $signoff_hold { puts "ECO hold as sign-off reads it: $name $slack ns" }

# The session's own pins and sign-off's, each once.
proc eco_hold_pins { margin signoff_hold } {
  set pins {}
  set names {}
  foreach pin [hold_endpoints $margin] {
    lappend pins $pin
    lappend names [get_full_name $pin]
  }
  foreach name [dict keys $signoff_hold] {
    if { $name in $names } { continue }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } { error "ECO hold: no pin $name in the session" }
    lappend pins $pin
    lappend names $name
  }
  return $pins
}

# SRAM PINS
# The macros allow 0.5952 ns of slew at an input and 64 fF on an output at slow (their Liberty), while the repairs
# before routing read estimated wires and hold nets to the flow's 0.75 ns. Run 38's routed wires put A_WEN of bank 2
# at 0.617 ns and A_DOUT[16] of banks 1 and 3 at 76.6 and 74.8 fF. A pin past 90% of its limit on the extracted
# wires gets a buffer beside it: an input's buffer drives that pin alone, and an output's buffer takes every load
# of the pin, so the long wire moves to the buffer's far side.
set sram_slew_limit 0.5952
set sram_load_limit 64e-15
set sram_share 0.9
set sram_scene [sta::find_scene slow]
set sram_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [string match *CLK [get_property $pin lib_pin_name]] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      set value [get_property $pin slew_max]
      set limit $sram_slew_limit
    } else {
      set value [sta::Net_capacitance $net $sram_scene max]
      set limit $sram_load_limit
    }
    if { $value > $sram_share * $limit } {
      lappend sram_pins $pin
      puts [format "ECO SRAM pin: %s %s at %.1f%% of its limit" [get_full_name $pin] \
        [get_property $pin direction] [expr {100.0 * $value / $limit}]]
    }
  }
}
puts "ECO SRAM pins: [llength $sram_pins] past [expr {round(100 * $sram_share)}]% of their limit"

# One round only, since the routed database can't be extracted again in this session. The result is judged by
# the finishing stage's report and by sign-off.
set setup_margin $::env(ECO_SETUP_MARGIN)
set setup_before [report_eco "before"]
set hold_pins [eco_hold_pins $hold_margin $signoff_hold]
if { $setup_before < $setup_margin || [llength $hold_pins] > 0 || [llength $sram_pins] > 0 } {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3

  remove_fillers
  global_route -start_incremental

  set inserted 0
  foreach pin $sram_pins {
    set loads $pin
    if { [get_property $pin direction] ne "input" } {
      set loads {}
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if { [$iterm getIoType] eq "INPUT" } {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name eco_sram_$inserted \
      -net_name eco_sram_net_$inserted]
    set cell [sta::sta_to_db_inst $buffer]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    incr inserted
  }
  puts "ECO SRAM pins: $inserted buffers"
  if { $setup_before < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -verbose
    report_eco "setup repaired, changed nets not yet routed"
  }

  # HOLD
  # A delay cell goes in front of each pin that misses hold by less than the margin, where the pin's setup slack
  # can take the cell's delay at slow.
  set hold_cell sg13g2_dlygate4sd3_1
  set hold_setup_floor 1.0
  set block [ord::get_db_block]
  set inserted 0
  foreach pin [eco_hold_pins $hold_margin $signoff_hold] {
    if { [catch { get_cells -of_objects $pin } load] || [llength $load] != 1 } {
      puts "ECO hold: [get_full_name $pin] left, not a cell pin"
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if { [string is double -strict $setup_slack] && $setup_slack < $hold_setup_floor } {
      puts "ECO hold: [get_full_name $pin] left, setup slack [format %.3f $setup_slack] ns"
      continue
    }
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_$inserted \
      -net_name eco_hold_net_$inserted]
    set cell [sta::sta_to_db_inst $buffer]
    $cell setLocation {*}[[sta::sta_to_db_inst $load] getLocation]
    $cell setPlacementStatus PLACED
    incr inserted
  }
  puts "ECO hold: $inserted delay cells"
  report_eco "repaired, changed nets not yet routed"

  detailed_placement
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  global_route -end_incremental
  detailed_route {*}$::all_args

  repair_routed_antennas
}
