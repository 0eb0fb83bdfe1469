set kind $::env(TIMING_KIND)
set sdc_file $::env(TIMING_SDC)
set out_file $::env(TIMING_OUT)
set tag "views_timing $kind [file tail $out_file]:"

proc stop { text } {
  puts "$::tag FAIL: $text"
  exit 1
}

proc require { path } {
  if { ![file exists $path] } {
    stop "no file $path"
  }
}

proc read_parasitics { spef_file } {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
}

set rows {}

# FLAT LAYOUT
# As sign-off reads it: one corner, its extraction before and after the SDC, clocks propagated.
if { $kind eq "flat" } {
  set spef_file $::env(TIMING_SPEF)
  foreach path [concat $::env(TIMING_LIBS) [list $::env(TIMING_ODB) $spef_file $sdc_file]] {
    require $path
  }
  foreach library $::env(TIMING_LIBS) {
    read_liberty $library
  }
  read_db $::env(TIMING_ODB)

  # Sign-off names the tree's nets without the escape before their slashes, and its SPEF uses that form.
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if { [regsub -all {\\/} [$object getName] / plain] } {
      $object rename $plain
    }
  }
  read_parasitics $spef_file
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  read_parasitics $spef_file

  # The register that each budget counts from, with its late and early arrival
  set seen {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin_name
    if { [dict exists $seen $clock] } {
      continue
    }
    dict set seen $clock 1
    set pin $::clock_arrival::chosen($key)
    lappend rows [list reference $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [mean_clock_arrival $clock] $pin_name]
  }
}

# BLACK BOX
# The model alone in a wrapper with the block's ports, in sta, which links without a technology. The budgets
# count from the register nearest the mean arrival, which lies inside the model, so each delay is moved by that
# register's arrivals from the flat session.
if { $kind eq "model" } {
  foreach path [concat $::env(TIMING_LIBS) [list $::env(TIMING_LIB_MAX) $::env(TIMING_LIB_MIN) $::env(TIMING_WRAPPER) \
                   $::env(TIMING_REFERENCE) $sdc_file]] {
    require $path
  }
  # The cells' Liberty gives the port driver.
  foreach library $::env(TIMING_LIBS) {
    read_liberty $library
  }
  read_liberty -max $::env(TIMING_LIB_MAX)
  read_liberty -min $::env(TIMING_LIB_MIN)
  read_verilog $::env(TIMING_WRAPPER)
  link_design spey_dfe_top

  set reference {}
  set file [open $::env(TIMING_REFERENCE)]
  foreach line [split [read $file] \n] {
    if { [lindex $line 0] eq "reference" } {
      lassign $line - clock late early
      dict set reference $clock [list $late $early]
    }
  }
  close $file

  proc at_mean_arrival { clock } {
    return [list -clock $clock]
  }

  # A delay with -max counts from the register's late arrival, and one with -min from its early arrival,
  # for inputs and outputs alike, as the timer reads a reference pin.
  proc moved { direction arguments } {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if { ![dict exists $::reference $clock] } {
      stop "no reference arrival of clock $clock"
    }
    lassign [dict get $::reference $clock] late early
    set side [expr {"-min" in $arguments ? "min" : ("-max" in $arguments ? "max" : "")}]
    if { $side eq "" } {
      stop "a port delay without -max or -min: $arguments"
    }
    set offset [dict get [dict create input,max $late input,min $early output,max [expr {-$late}] \
      output,min [expr {-$early}]] $direction,$side]
    for { set index 0 } { $index < [llength $arguments] } { incr index } {
      set word [lindex $arguments $index]
      if { [string is double -strict $word] && [lindex $arguments [expr {$index - 1}]] ne "-clock" } {
        return [lreplace $arguments $index $index [expr {$word + $offset}]]
      }
    }
    stop "no delay value in: $arguments"
  }
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay { args } {
    sdc_set_input_delay {*}[moved input $args]
  }
  proc set_output_delay { args } {
    sdc_set_output_delay {*}[moved output $args]
  }

  # The helper measures a tree that the model hides, so its source line is left out.
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set helper_lines [regexp -all -line {^\s*source\s+\S*sdc\.tcl\s*$} $text]
  if { $helper_lines != 1 } {
    stop "$sdc_file sources the arrival helper $helper_lines times, expected once"
  }
  regsub -line {^\s*source\s+\S*sdc\.tcl\s*$} $text "" text
  eval $text
  # The models carry the block's own derates, so the SDC's derates stay off the block's arcs.
  foreach delay_kind {-cell_delay -cell_check} {
    set_timing_derate -early $delay_kind 1.0 [get_cells u_block]
    set_timing_derate -late $delay_kind 1.0 [get_cells u_block]
  }
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
}

if { $kind ni {flat model} } {
  stop "unknown session kind $kind"
}

# PORT SLACKS
# Clock ports and ports held by case analysis are marked, since their slack is no port budget.
sta::worst_slack_cmd max
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  set name [get_full_name $port]
  if { [dict exists $clock_ports $name] } {
    set role clock
  } elseif { [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} } {
    set role constant
  } else {
    set role data
  }
  lappend rows [list port $name $direction $role [get_property $port slack_max] [get_property $port slack_min]]
}

# Paths of the ports named in TIMING_REPORT, to look into a difference
if { [info exists ::env(TIMING_REPORT)] } {
  foreach name $::env(TIMING_REPORT) {
    set port [get_ports $name]
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks $through $port -path_delay $side -format full_clock_expanded -digits 4
    }
  }
}

set file [open $out_file w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "$tag [llength $rows] rows written"
exit 0
