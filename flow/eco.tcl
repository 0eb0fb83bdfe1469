# TIMING ECO
# The repairs up to here read estimated wires. The routed wires are extracted now, with the corner factors that
# sign-off applies, and setup paths under ECO_SETUP_MARGIN are repaired by sizing cells, swapping pins and
# buffering weak drivers. The repair ran only on a miss until run 18, which met setup by 0.017 ns here and at
# sign-off alike, while run 19's repair took -0.020 to +0.055 ns and sign-off read +0.054 ns; so it now runs under
# the margin. The ECO's session loads the routing stage's saved database (eco_rerun.tcl) and routes the changed
# nets again itself.
# The resizer's own buffering needs global routes in the session, which a routing session doesn't hold (RSZ-0074,
# run 10), so buffers are placed here by rule. Hold misses left after routing (run 14: two scan hops between
# clock-gate branches, -0.038 ns at fast) get a delay cell each at the failing pin. The global router follows
# the changes, so that the changed nets get new guides.
set eco_stem $::env(RESULTS_DIR)/5_2_route_eco
set ::clock_tree_built 1
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc report_eco { label } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" $label $setup $hold $tns]
  return $setup
}

# EXTRACTION
# Extraction rewrites the wires that it reads and drops the router's min-area patches, which left 19,435
# routing markers at sign-off, 19,426 of them min-area (run 11). It runs in a process of its own on a saved
# database.
proc extract_routed { odb stem } {
  set ::env(ECO_ODB) $odb
  set ::env(ECO_STEM) $stem
  exec $::env(OPENROAD_EXE) -no_init -exit [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner slow $stem.slow.spef
  read_spef -corner fast $stem.fast.spef
}
set ::eco_dir [file dirname [info script]]

# HOLD AS SIGN-OFF READS IT
# This session times the ports against the reference registers that write_sdc saved after the clock tree. Sign-off
# picks them again on the extracted layout, one corner at a time, and run 19 missed hold there by 0.006 ns at a
# scan input that this session read as met. eco_hold.tcl reads hold that way, in one process for each mode and
# corner, and its pins join this session's own list. A process that writes no list stops the ECO.
proc signoff_hold { odb stem margin } {
  set runs {}
  set command {}
  foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    foreach corner {slow fast} {
      set list_file ${stem}_hold_${mode}_$corner.txt
      set log_file $::env(LOG_DIR)/[file tail $stem]_hold_${mode}_$corner.log
      file delete -force $list_file
      lappend runs $mode $corner $list_file $log_file
      append command "ECO_ODB='$odb' ECO_STEM='$stem' ECO_HOLD_CORNER=$corner ECO_HOLD_SDC='$sdc' " \
        "ECO_HOLD_OUT='$list_file' '$::env(OPENROAD_EXE)' -no_init -no_splash -threads 1 -exit " \
        "'[file join $::eco_dir eco_hold.tcl]' > '$log_file' 2>&1 &\n"
    }
  }
  append command "wait\n"
  exec sh -c $command
  set hold {}
  foreach {mode corner list_file log_file} $runs {
    if { ![file exists $list_file] } {
      error "ECO hold list for $mode at $corner was not written, see $log_file"
    }
    set file [open $log_file]
    foreach line [split [read $file] \n] {
      if { [string match "ECO timing:*" $line] } { puts $line }
    }
    close $file
    set file [open $list_file]
    foreach line [split [read $file] \n] {
      if { [llength $line] != 2 } {
        if { [string trim $line] ne "" } { error "ECO hold list $list_file: unparsed line '$line'" }
        continue
      }
      lassign $line name slack
      if { ![dict exists $hold $name] || [dict get $hold $name] > $slack } {
        dict set hold $name $slack
      }
    }
    close $file
  }
  puts "ECO hold as sign-off reads it: [dict size $hold] pins under $margin ns"
  dict for {name slack} $hold { puts "ECO hold as sign-off reads it: $name $slack ns" }
  return $hold
}

# The session's own pins and sign-off's, each once.
proc eco_hold_pins { margin signoff_hold } {
  set pins {}
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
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
proc sram_pins_near_limit { } {
  set slew_limit 0.5952
  set load_limit 64e-15
  set share 0.9
  set scene [sta::find_scene slow]
  set pins {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || [string match *CLK [get_property $pin lib_pin_name]] } {
        continue
      }
      if { [get_property $pin direction] eq "input" } {
        set value [get_property $pin slew_max]
        set limit $slew_limit
      } else {
        set value [sta::Net_capacitance $net $scene max]
        set limit $load_limit
      }
      if { $value > $share * $limit } {
        lappend pins $pin
        puts [format "ECO SRAM pin: %s %s at %.1f%% of its limit" [get_full_name $pin] \
          [get_property $pin direction] [expr {100.0 * $value / $limit}]]
      }
    }
  }
  puts "ECO SRAM pins: [llength $pins] past [expr {round(100 * $share)}]% of their limit"
  return $pins
}

# WEAK DRIVERS
# Most cells of the kit come in one size, so sizing can't speed a single-size gate that drives a long wire. On run
# 41's extracted wires the worst path at slow (-0.24 ns at sign-off) spent 0.79 ns in an a22oi_1 of the tap-two
# select driving 66 fF at a slew of 0.88 ns. A driver on a setup path under the margin whose output slew and load
# exceed these limits gets a buffer beside it that takes every load of the net. Several paths to each endpoint
# are read, since the 32 entries meet in one select: run 42's second round found entry 24's path to the endpoint
# that the first round had mended from entry 0, at -0.285 ns.
set weak_slew 0.4
set weak_load 30e-15
proc weak_drivers { margin slew_limit load_limit } {
  set scene [sta::find_scene slow]
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 8 \
                  -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } { continue }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || [llength [get_ports -quiet -of_objects $net]] > 0 } { continue }
      set name [get_full_name $pin]
      if { [dict exists $drivers $name] } { continue }
      set slew [get_property $pin slew_max]
      set load [sta::Net_capacitance $net $scene max]
      if { $slew > $slew_limit && $load > $load_limit } {
        dict set drivers $name $pin
        puts [format "ECO weak driver: %s (%s) at %.3f ns and %.1f fF" $name \
          [get_property [get_cells -of_objects $pin] ref_name] $slew [expr {$load * 1e15}]]
      }
    }
  }
  puts "ECO weak drivers: [dict size $drivers] on setup paths under $margin ns"
  return [dict values $drivers]
}

# A buffer beside a pin. An output's buffer takes every input load of the pin's net.
proc buffer_beside { pin cell name } {
  set loads $pin
  if { [get_property $pin direction] ne "input" } {
    set loads {}
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net]
  set db_cell [sta::sta_to_db_inst $buffer]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  $db_cell setLocation [$box xMin] [$box yMin]
  $db_cell setPlacementStatus PLACED
}

# ROUNDS
# The resizer drops the extracted wires of every net that it changes, so its own slack after a repair is
# optimistic: on run 41 it read +0.044 ns where the same wires, read again, gave -0.154 ns and sign-off -0.241 ns.
# Each round is therefore judged on a new extraction of the routed result, and the pass after the last round only
# reports.
set pre_eco_odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
orfs_write_db $pre_eco_odb
set hold_cell sg13g2_dlygate4sd3_1
set hold_setup_floor 1.0
for { set round 1 } { 1 } { incr round } {
  if { $round == 1 } {
    set odb $pre_eco_odb
    set stem $eco_stem
  } else {
    set odb $::env(RESULTS_DIR)/5_2_route_eco_round[expr {$round - 1}].odb
    set stem ${eco_stem}_round[expr {$round - 1}]
    orfs_write_db $odb
  }
  extract_routed $odb $stem
  set signoff_hold [signoff_hold $odb $stem $hold_margin]
  set sram_pins [sram_pins_near_limit]
  set setup_before [report_eco "round $round, extracted"]
  set hold_pins [eco_hold_pins $hold_margin $signoff_hold]
  set weak {}
  if { $setup_before < $setup_margin } {
    set weak [weak_drivers $setup_margin $weak_slew $weak_load]
  }
  if { $round > $::env(ECO_ROUNDS) } {
    puts "ECO after $::env(ECO_ROUNDS) rounds: [llength $hold_pins] hold pins, [llength $sram_pins] SRAM pins\
      and [llength $weak] weak drivers left"
    break
  }
  if { $setup_before >= $setup_margin && [llength $hold_pins] == 0 && [llength $sram_pins] == 0 } {
    break
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3

  remove_fillers
  global_route -start_incremental

  set inserted 0
  foreach pin $sram_pins {
    buffer_beside $pin sg13g2_buf_4 eco${round}_sram_$inserted
    incr inserted
  }
  puts "ECO SRAM pins: $inserted buffers"
  set inserted 0
  foreach pin $weak {
    buffer_beside $pin sg13g2_buf_4 eco${round}_drive_$inserted
    incr inserted
  }
  puts "ECO weak drivers: $inserted buffers"
  if { $setup_before < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -verbose
    report_eco "round $round, setup repaired, changed nets not yet extracted"
  }

  # HOLD
  # A delay cell goes in front of each pin that misses hold by less than the margin, where the pin's setup slack
  # can take the cell's delay at slow.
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
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco${round}_hold_$inserted \
      -net_name eco${round}_hold_net_$inserted]
    set cell [sta::sta_to_db_inst $buffer]
    $cell setLocation {*}[[sta::sta_to_db_inst $load] getLocation]
    $cell setPlacementStatus PLACED
    incr inserted
  }
  puts "ECO hold: $inserted delay cells"
  report_eco "round $round, repaired, changed nets not yet extracted"

  detailed_placement
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
  global_route -end_incremental
  detailed_route {*}$::all_args

  repair_routed_antennas
}
