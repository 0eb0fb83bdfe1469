set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)

read_db $results/6_final.odb

# LAYOUT VIEWS
if { $step eq "layout" } {
  set fill_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
        lappend fill_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill_masters $views/spey_dfe.v
  write_verilog -include_pwr_gnd -remove_cells $fill_masters $views/spey_dfe_pg.v

  # The abstract obstructs every occupied layer, TopMetal1 too, where it would cover the supply pins. Only the
  # supply straps lie on TopMetal1, so its obstruction is dropped and the pins stand alone.
  write_abstract_lef -bloat_occupied_layers $views/spey_dfe_abstract.lef

  # PIN ANTENNA AREAS
  # The abstract states no antenna area, so the top's router could not judge a long wire into one of our inputs.
  # Each signal pin gets the gate and diffusion area of the cell pins on its net, from the cells' LEFs.
  set pin_areas [dict create]
  foreach lef_file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    set file [open $lef_file]
    foreach line [split [read $file] \n] {
      set words [regexp -all -inline {[^\s;]+} $line]
      switch -- [lindex $words 0] {
        MACRO { set master [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          set key $master,$pin,[lindex $words 0]
          set area [lindex $words 1]
          if { ![dict exists $pin_areas $key] || [dict get $pin_areas $key] < $area } {
            dict set pin_areas $key $area
          }
        }
      }
    }
    close $file
  }
  set block [ord::get_db_block]
  set port_antenna [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set gate_area 0.0
    set diff_area 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName],[[$iterm getMTerm] getName]
      if { [dict exists $pin_areas $key,ANTENNAGATEAREA] } {
        set gate_area [expr {$gate_area + [dict get $pin_areas $key,ANTENNAGATEAREA]}]
      }
      if { [dict exists $pin_areas $key,ANTENNADIFFAREA] } {
        set diff_area [expr {$diff_area + [dict get $pin_areas $key,ANTENNADIFFAREA]}]
      }
    }
    dict set port_antenna [$bterm getName] [list $gate_area $diff_area]
  }
  set file [open $views/spey_dfe_abstract.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set dropping 0
  set pin ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "OBS" } {
      set in_obstruction 1
    } elseif { $in_obstruction && [lindex $words 0] eq "END" } {
      set in_obstruction 0
      set dropping 0
    } elseif { $in_obstruction && [lindex $words 0] eq "LAYER" } {
      set dropping [expr {[lindex $words 1] ni {Metal1 Metal2 Metal3 Metal4 Metal5}}]
    }
    if { !$dropping } {
      lappend kept $line
    }
    if { !$in_obstruction && [lindex $words 0] eq "PIN" } {
      set pin [lindex $words 1]
    }
    if { !$in_obstruction && [lindex $words 0] eq "USE" && [dict exists $port_antenna $pin] } {
      lassign [dict get $port_antenna $pin] gate_area diff_area
      if { $gate_area > 0 } {
        lappend kept [format "    ANTENNAGATEAREA %.4f ;" $gate_area]
      }
      if { $diff_area > 0 } {
        lappend kept [format "    ANTENNADIFFAREA %.4f ;" $diff_area]
      }
    }
  }
  set file [open $views/spey_dfe.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  file delete $views/spey_dfe_abstract.lef

  # PARASITICS
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/spey_dfe_typ.spef

  # Sign-off reads the capacitance 12% high at slow and 12% low at fast, with the same resistance. Each
  # adjust_rc scales the extracted values, not those of the one before, so the fast factor is 0.88 itself.
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $views/spey_dfe_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $views/spey_dfe_fast.spef
  exit
}

# TIMING MODEL
# One corner per session, because with several loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  typ { set libraries $::env(LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 951 "Unknown corner $corner." }
}
foreach library $libraries {
  read_liberty $library
}
read_spef $views/spey_dfe_$corner.spef

# Each port's clock is recorded as the SDC sets its delay, for the crossing arcs below.
set ::port_clock [dict create]
proc record_port_clock { arguments } {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::port_clock [get_full_name $port] $clock
  }
}
rename set_input_delay sdc_set_input_delay
proc set_input_delay { args } {
  record_port_clock $args
  sdc_set_input_delay {*}$args
}
rename set_output_delay sdc_set_output_delay
proc set_output_delay { args } {
  record_port_clock $args
  sdc_set_output_delay {*}$args
}

# The SDC has no driving cell, which write_timing_model would otherwise count into every arc. The SPEF is read
# again after it, because the port budgets measure the tree and the timer then keeps its first load on each net.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/spey_dfe_$corner.spef

set model_file $views/spey_dfe_${mode}_$corner.lib
write_timing_model -library_name spey_dfe_${mode}_$corner -cell_name spey_dfe $model_file

# CROSSING ARCS
# A path from a port of one clock to a register of the other is bounded by set_max_delay -ignore_clock_latency.
# The model folds the capture register's tree latency into every setup arc, which such a bound must not see, so
# those arcs are taken from a second model with the capturing clock ideal.
proc group_end { text start } {
  set depth 0
  set length [string length $text]
  for { set index [string first "\{" $text $start] } { $index < $length } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return $index
        }
      }
    }
  }
  utl::error FLW 954 "Unbalanced group at $start in a timing model."
}

proc timing_groups { text pin } {
  set groups [dict create]
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    return $groups
  }
  set end [group_end $text $start]
  set index $start
  while { [set index [string first "timing()" $text $index]] >= 0 && $index < $end } {
    set last [group_end $text $index]
    set group [string range $text $index $last]
    if { [regexp {related_pin\s*:\s*"([^"]+)"} $group -> related] && [regexp {timing_type\s*:\s*(\w+)} $group -> type] } {
      dict set groups $related,$type [list $index $last]
    }
    set index $last
  }
  return $groups
}

set file [open $model_file]
set text [read $file]
close $file
set replaced 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
  set crossing_ports {}
  dict for {port port_clock_name} $::port_clock {
    if { $port_clock_name ne $clock_name && [get_property [get_ports $port] direction] eq "input" } {
      lappend crossing_ports $port
    }
  }
  if { ![llength $crossing_ports] } {
    continue
  }
  unset_propagated_clock $clock
  set ideal_file $views/spey_dfe_${mode}_${corner}_${clock_name}_ideal.lib
  write_timing_model -library_name ideal -cell_name spey_dfe $ideal_file
  set_propagated_clock $clock
  set file [open $ideal_file]
  set ideal_text [read $file]
  close $file
  file delete $ideal_file

  foreach port $crossing_ports {
    set ideal_groups [timing_groups $ideal_text $port]
    foreach type {setup_rising setup_falling recovery_rising recovery_falling} {
      set key $clock_pin,$type
      set groups [timing_groups $text $port]
      if { ![dict exists $groups $key] } {
        continue
      }
      if { ![dict exists $ideal_groups $key] } {
        utl::error FLW 955 "The ideal $clock_name model has no $type arc of $port."
      }
      lassign [dict get $groups $key] first last
      lassign [dict get $ideal_groups $key] ideal_first ideal_last
      set text [string replace $text $first $last [string range $ideal_text $ideal_first $ideal_last]]
      utl::report "Crossing arc $port $type $clock_name taken with $clock_name ideal."
      incr replaced
    }
  }
}
utl::report "$replaced crossing arcs taken from ideal-clock models."
set file [open $model_file w]
puts -nonewline $file $text
close $file

# The model gives VDD and VSS as plain inputs. They become supply pins at the corner's voltage, so the
# model's signal pins are the LEF's.
set file [open $model_file]
set text [read $file]
close $file
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] } {
  utl::error FLW 952 "No nom_voltage in $model_file."
}
regsub {(\n\s*nom_voltage\s*:)} $text "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\\1" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
  set replacement "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if { [regsub $pattern $text $replacement text] != 1 } {
    utl::error FLW 953 "No single pin $net in $model_file."
  }
}
set file [open $model_file w]
puts -nonewline $file $text
close $file
