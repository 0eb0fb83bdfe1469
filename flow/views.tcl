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

# Port delays are only recorded, since write_timing_model sets them aside and the arcs are measured below
# against delays of their own. Loads and derates are recorded as the SDC applies them.
set ::port_clock [dict create]
set ::port_load [dict create]
set ::derates {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc record_port_clock { arguments } {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::port_clock [get_full_name $port] $clock
  }
}
proc set_input_delay { args } {
  record_port_clock $args
}
proc set_output_delay { args } {
  record_port_clock $args
}
rename set_load sdc_set_load
proc set_load { args } {
  set load [lindex $args end-1]
  if { [llength $args] != 2 || ![string is double -strict $load] } {
    utl::error FLW 956 "Unexpected set_load form: $args"
  }
  foreach port [lindex $args end] {
    dict set ::port_load [get_full_name $port] $load
  }
  sdc_set_load {*}$args
}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate { args } {
  lappend ::derates $args
  sdc_set_timing_derate {*}$args
}

# The SDC has no driving cell, which write_timing_model would otherwise count into every arc. The SPEF is read
# again after it, because the port budgets measure the tree and the timer then keeps its first load on each net.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/spey_dfe_$corner.spef

set nominal_file $views/spey_dfe_${mode}_${corner}_nominal.lib
write_timing_model -library_name spey_dfe_${mode}_$corner -cell_name spey_dfe $nominal_file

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

set file [open $nominal_file]
set text [read $file]
close $file
file delete $nominal_file
set crossing [dict create]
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
      dict set crossing $port,$clock_name 1
      utl::report "Crossing arc $port $type $clock_name taken with $clock_name ideal."
    }
  }
}
utl::report "[dict size $crossing] crossing arcs taken from ideal-clock models."

# DERATED ARCS
# write_timing_model also sets the derates aside, so its arcs hold nominal delays and read the ports better than
# the flat block does. Every arc is therefore measured again on its own paths, with the derates and the SDC's
# port driver in place: a setup or hold arc as the model defines it (data arrival less capture latency plus the
# check, the worst over its endpoints), a clock-to-output arc as the port's arrival at the SDC's load.
# The driver's own delay is taken off at the data port and at the clock port, since the top adds its own.
# The max library takes the late clock-to-output and the min library the early one, as read_liberty -max and
# -min expect. A crossing arc is measured without the capturing clock's latency, as the SDC bounds it.
set clock_of_pin [dict create]
set clock_ports [dict create]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_of_pin $source [get_name $clock]
  dict set clock_ports [get_name $clock] $source
}

set input_arcs {}
set ::output_arcs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict for {key range} [timing_groups $text $name] {
    lassign [split $key ,] related type
    if { ![dict exists $clock_of_pin $related] } {
      continue
    }
    set clock [dict get $clock_of_pin $related]
    switch -glob -- $type {
      setup_rising - hold_rising { lappend input_arcs [list $name $clock $type] }
      rising_edge { lappend ::output_arcs [list $name $clock] }
      *_clock_tree_path { }
      default { utl::error FLW 957 "Arc $type of $name against $related is not measured." }
    }
  }
}
utl::report "[llength $input_arcs] check arcs and [llength $::output_arcs] clock-to-output arcs to measure."

# The port driver's delay, as the report's increment at the port on the worst path
proc driver_delay { port arguments } {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full_clock_expanded -digits 6
  set text [sta::redirect_string_end]
  set pattern "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[\\^v\]\\s+[string map {[ \\[ ] \\]} $port] \\(in\\)\\s*$"
  if { ![regexp -line $pattern $text -> delay] } {
    utl::error FLW 963 "No line of port $port in report_checks $arguments."
  }
  return $delay
}

# Each input's driver delay, late and early, for each edge that its arcs need: the clock ports' rising edge
# on a path to one of the clock's outputs, and each data port's on its own paths.
proc port_drivers { arcs } {
  set drivers [dict create]
  foreach clock [dict keys $::clock_ports] {
    set output [lindex [lsearch -inline -index 1 $::output_arcs $clock] 0]
    if { $output eq "" } {
      utl::error FLW 964 "No output of clock $clock to measure its port driver on."
    }
    sdc_set_output_delay 0.0 -clock $clock [get_ports $output]
    foreach side {max min} {
      dict set drivers [dict get $::clock_ports $clock] rise $side \
        [driver_delay [dict get $::clock_ports $clock] [list -to [get_ports $output] -path_delay $side]]
    }
    unset_output_delay -clock $clock [get_ports $output]
  }
  foreach pair [lsort -unique [lmap arc $arcs { lrange $arc 0 1 }]] {
    lassign $pair port clock
    sdc_set_input_delay 0.0 -clock $clock [get_ports $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        set arguments [list -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        if { ![dict exists $drivers $port $rf $side] && [llength [find_timing_paths {*}$arguments]] } {
          dict set drivers $port $rf $side [driver_delay $port $arguments]
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $port]
  }
  return $drivers
}

# Worst setup and hold margin of each data edge from a port to the registers of one clock
proc input_margins { port clock latency_ignored } {
  set margins [dict create]
  sdc_set_input_delay 0.0 -clock $clock [get_ports $port]
  set clock_port [dict get $::clock_ports $clock]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay min_max \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set side [$end min_max]
      set arrival [expr {[$end data_arrival_time] * 1e9 - [dict get $::drivers $port $rf $side]}]
      # A bound that ignores clock latency counts no tree delay, and so no driver in it.
      set latency [expr {[$end target_clk_delay] * 1e9}]
      if { $latency_ignored } {
        set latency 0.0
      } elseif { $latency != 0.0 } {
        set latency [expr {$latency - [dict get $::drivers $clock_port rise [expr {$side eq "max" ? "min" : "max"}]]}]
      }
      set check [expr {[$end margin] * 1e9}]
      if { $side eq "max" } {
        set key setup_rising,$rf
        set margin [expr {$arrival - $latency + $check}]
      } else {
        set key hold_rising,$rf
        set margin [expr {$latency - $arrival + $check}]
      }
      if { ![dict exists $margins $key] || [dict get $margins $key] < $margin } {
        dict set margins $key $margin
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $port]
  return $margins
}

proc measure_inputs { arcs crossing } {
  set margins [dict create]
  foreach pair [lsort -unique [lmap arc $arcs { lrange $arc 0 1 }]] {
    lassign $pair port clock
    dict set margins $port,$clock [input_margins $port $clock 0]
    if { [dict exists $crossing $port,$clock] } {
      set ideal [input_margins $port $clock 1]
      dict for {key value} $ideal {
        if { [string match setup* $key] } {
          dict set margins $port,$clock $key $value
        }
      }
    }
  }
  return $margins
}

proc constraint_values { group } {
  set values [dict create]
  foreach rf {rise fall} {
    if { [regexp [format {%s_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $rf] $group -> value] } {
      dict set values $rf $value
    }
  }
  return $values
}

# Nominal pass, no derates and no driver: the measurement must give write_timing_model's own arcs.
unset_timing_derate
set ::drivers [port_drivers $input_arcs]
set nominal [measure_inputs $input_arcs $crossing]
set worst_nominal 0.0
foreach arc $input_arcs {
  lassign $arc port clock type
  lassign [dict get [timing_groups $text $port] [dict get $clock_ports $clock],$type] first last
  dict for {rf value} [constraint_values [string range $text $first $last]] {
    if { ![dict exists $nominal $port,$clock $type,$rf] } {
      utl::error FLW 958 "No $type $rf path measured from $port to $clock."
    }
    set difference [expr {abs([dict get $nominal $port,$clock $type,$rf] - $value)}]
    # A crossing arc is measured with the clock's slew but not its latency, as the SDC's bound times it,
    # where the ideal-clock model has an ideal edge at the register, so it is only reported.
    if { [dict exists $crossing $port,$clock] && $type eq "setup_rising" } {
      utl::report [format "Crossing arc %s %s %s measured %+.4f ns from the ideal-clock model." $port $clock $rf \
        [expr {[dict get $nominal $port,$clock $type,$rf] - $value}]]
      continue
    }
    set worst_nominal [expr {max($worst_nominal, $difference)}]
  }
}
utl::report [format "Nominal check arcs measured within %.4f ns of write_timing_model." $worst_nominal]
if { $worst_nominal > 0.002 } {
  utl::error FLW 959 "The nominal measurement differs from write_timing_model by $worst_nominal ns."
}

# Derated pass, with the SDC's derates and port driver
foreach arguments $::derates {
  sdc_set_timing_derate {*}$arguments
}
set full_sdc $views/spey_dfe_$mode.sdc
set file [open $full_sdc]
set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $file]]
close $file
if { ![llength $drivers] } {
  utl::error FLW 960 "No set_driving_cell in $full_sdc."
}
foreach line $drivers {
  eval $line
}

# A top that reads the model drives each input pin's whole capacitance as one lump, where the flat block's
# driver sees the net's resistance too and is faster (0.017 ns on clk at slow on run 22). Each arc therefore
# counts from the driver delay into the lumped pin capacitance that the model states, so the top's driver delay
# and the arc add up to the flat block's timing. The extracted nets are read again afterwards.
foreach port [all_inputs] {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\")" $text]
  if { $start < 0 || ![regexp {capacitance\s*:\s*([0-9.eE+-]+)\s*;} [string range $text $start [group_end $text $start]] -> load] } {
    utl::error FLW 966 "No capacitance of input $name in the model."
  }
  foreach rf {rise fall} {
    sta::set_pi_model_cmd [sta::get_port_pin $port] $rf all [expr {$load * 1e-12}] 0.0 0.0
  }
}
set ::drivers [port_drivers $input_arcs]
read_spef $views/spey_dfe_$corner.spef
set extracted [port_drivers {}]
dict for {clock port} $clock_ports {
  utl::report [format "Driver of %s, lumped and extracted: late %.4f and %.4f ns, early %.4f and %.4f ns." $port \
    [dict get $::drivers $port rise max] [dict get $extracted $port rise max] \
    [dict get $::drivers $port rise min] [dict get $extracted $port rise min]]
}
set derated [measure_inputs $input_arcs $crossing]

# Clock-to-output at the SDC's load, late and early
proc output_arrivals { port clock } {
  set arrivals [dict create]
  sdc_set_output_delay 0.0 -clock $clock [get_ports $port]
  foreach rf {rise fall} {
    foreach side {max min} {
      set end [lindex [find_timing_paths -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $side \
                         -group_path_count 1 -endpoint_path_count 1] 0]
      if { $end eq "" } {
        utl::error FLW 961 "No $side $rf path from $clock to $port."
      }
      dict set arrivals $side $rf \
        [expr {[$end data_arrival_time] * 1e9 - [dict get $::drivers [dict get $::clock_ports $clock] rise $side]}]
    }
  }
  unset_output_delay -clock $clock [get_ports $port]
  return $arrivals
}

set outputs [dict create]
foreach arc $::output_arcs {
  lassign $arc port clock
  dict set outputs $port,$clock [output_arrivals $port $clock]
}

# The cell derates that scale the driver's slope with load
set cell_derates [dict create]
foreach arguments $::derates {
  set factor [lsearch -inline -regexp $arguments {^[0-9.]+$}]
  foreach side {early late} {
    if { "-$side" in $arguments && ("-cell_delay" in $arguments || ![llength [lsearch -all -regexp $arguments {^-(cell|net)_}]]) } {
      dict set cell_derates [expr {$side eq "late" ? "max" : "min"}] $factor
    }
  }
}
if { [dict size $cell_derates] != 2 } {
  utl::error FLW 962 "No late and early cell derate in the SDC."
}

proc table_values { group name } {
  set pattern [format {%s\(([^)]*)\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $name]
  if { ![regexp $pattern $group -> template index values] } {
    utl::error FLW 968 "No $name table in a clock-to-output arc."
  }
  return [list $template [split [string map {" " ""} $index] ,] [split $values ,]]
}

# Values are rounded to 0.01 ps away from the flat block's timing: up for late values, down for early ones.
proc rounded { value direction } {
  set scaled [expr {$value * 1e5}]
  return [format %.5f [expr {($direction eq "up" ? ceil($scaled - 1e-6) : floor($scaled + 1e-6)) / 1e5}]]
}

proc table_group { name template index values direction } {
  set text "        $name\($template\) \{\n"
  append text "          index_1(\"[join [lmap load $index { format %.5f $load }] {, }]\");\n"
  append text "          values(\"[join [lmap value $values { rounded $value $direction }] {,}]\");\n"
  append text "        \}\n"
  return $text
}

proc interpolate { index values x } {
  set last [expr {[llength $index] - 1}]
  for { set i 0 } { $i < $last - 1 && $x > [lindex $index [expr {$i + 1}]] } { incr i } { }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# LIBRARIES
set worst_shift {setup 0.0 hold 0.0}
foreach side {max min} {
  set library $text
  regsub {library \(spey_dfe_(\w+)\)} $library "library (spey_dfe_\\1_$side)" library

  foreach arc $input_arcs {
    lassign $arc port clock type
    set related [dict get $clock_ports $clock]
    lassign [dict get [timing_groups $library $port] $related,$type] first last
    set group "timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
    dict for {rf value} [constraint_values [string range $library $first $last]] {
      set margin [dict get $derated $port,$clock $type,$rf]
      append group "        ${rf}_constraint(scalar) \{\n          values(\"[rounded $margin up]\");\n        \}\n"
      set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      dict set worst_shift $kind [expr {max([dict get $worst_shift $kind], $margin - $value)}]
    }
    append group "      \}"
    set library [string replace $library $first $last $group]
  }

  # Each table is the measured arrival at the SDC's load, moved along the nominal table by the driver's
  # derated slope. The timer looks the table up at the port's load plus the pin's own capacitance.
  foreach arc $::output_arcs {
    lassign $arc port clock
    set related [dict get $clock_ports $clock]
    set arrivals [dict get $outputs $port,$clock]
    lassign [dict get [timing_groups $library $port] $related,rising_edge] first last
    set nominal [string range $library $first $last]
    set start [string first "pin(\"$port\")" $library]
    if { ![regexp {capacitance\s*:\s*([0-9.eE+-]+)\s*;} [string range $library $start [group_end $library $start]] -> pin_load] } {
      utl::error FLW 967 "No capacitance of output $port in the model."
    }
    set load [expr {[dict get $::port_load $port] + $pin_load}]
    set factor [dict get $cell_derates $side]
    set group "timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
    foreach rf {rise fall} {
      lassign [table_values $nominal cell_$rf] template index values
      set anchor [interpolate $index $values $load]
      set delays [lmap value $values { expr {[dict get $arrivals $side $rf] + $factor * ($value - $anchor)} }]
      append group [table_group cell_$rf $template $index $delays [expr {$side eq "max" ? "up" : "down"}]]
      lassign [table_values $nominal ${rf}_transition] template index slews
      append group [table_group ${rf}_transition $template $index $slews [expr {$side eq "max" ? "up" : "down"}]]
    }
    append group "      \}"
    set library [string replace $library $first $last $group]
  }

  # The model gives VDD and VSS as plain inputs. They become supply pins at the corner's voltage, so the
  # model's signal pins are the LEF's.
  if { ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $library -> voltage] } {
    utl::error FLW 952 "No nom_voltage in the $side model."
  }
  regsub {(\n\s*nom_voltage\s*:)} $library "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\\1" library
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
    set replacement "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if { [regsub $pattern $library $replacement library] != 1 } {
      utl::error FLW 953 "No single pin $net in the $side model."
    }
  }
  set file [open $views/spey_dfe_${mode}_${corner}_$side.lib w]
  puts -nonewline $file $library
  close $file
}
utl::report [format "Check arcs moved by the derates and the driver's edge: setup up to %+.4f ns, hold up to %+.4f ns." \
  [dict get $worst_shift setup] [dict get $worst_shift hold]]
