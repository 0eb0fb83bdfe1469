set odb_file $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc_file $::env(CLOCK_SDC)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set out_dir $::env(CLOCK_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tag "check-clocks $mode $corner:"

proc stop { text } {
  puts "$::tag FAIL: $text"
  exit 1
}

foreach file [list $odb_file $sdc_file] {
  if { ![file exists $file] } {
    stop "no file $file"
  }
}

# DESIGN AND LIBERTY
read_db $odb_file
set block [ord::get_db_block]
puts "$tag read $odb_file"
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set libraries [list $cell_lib]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch $macro_masters [$master getName]] < 0 } {
    lappend macro_masters [$master getName]
    lappend libraries $kit/sg13g2_sram/lib/[$master getName]_$macro_corner.lib
  }
}
foreach library $libraries {
  if { ![file exists $library] } {
    stop "no Liberty $library"
  }
  read_liberty $library
  puts "$tag read $library"
}

# PARASITICS
if { $spef_file ne "" && [file exists $spef_file] } {
  read_spef $spef_file
  puts "$tag parasitics from $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "$tag no SPEF, so parasitics are estimated from placement"
}

# CONSTRAINTS
# The SDC's clock-path transition limits are recorded on the way through.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  if { [lsearch -exact $args -clock_path] >= 0 } {
    set words [lsearch -all -inline -not -glob $args -*]
    set value [lindex $words 0]
    foreach object [concat {*}[lrange $words 1 end]] {
      set name [expr {[string match *_p_Clock $object] ? [sta::get_name $object] : $object}]
      foreach clock [get_clocks $name] {
        set clock_name [get_name $clock]
        if { ![dict exists $::clock_limits $clock_name] || [dict get $::clock_limits $clock_name] > $value } {
          dict set ::clock_limits $clock_name $value
        }
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The SDC's port budgets follow the built tree only when it is declared built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "$tag read $sdc_file, clocks propagated"

# SINKS
proc stats { values } {
  if { [llength $values] == 0 } {
    return [list 0 - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
}

proc format_stats { values } {
  lassign [stats $values] count low high mean
  if { $count == 0 } {
    return "none"
  }
  return [format "%d pins, min %.3f max %.3f mean %.3f ns" $count $low $high $mean]
}

file mkdir $out_dir
set slew_file [open [file join $out_dir ${mode}_${corner}_slews.txt] w]
puts $slew_file "# clock pin slew_rise_ns slew_fall_ns"
set misses 0
set summary {}

set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    lappend tree_pins $pin
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge_time [$clock time rise]
  set registers {}
  set late {}
  set early {}
  set sram {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $name] {
    set arrival [expr {[get_property $pin arrival_max_rise] - $edge_time}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [lsearch $macro_masters $master] >= 0 } {
      lappend sram $arrival
    } else {
      lappend late $arrival
      lappend early [expr {[get_property $pin arrival_min_rise] - $edge_time}]
      lappend registers $pin
    }
  }
  if { [llength $registers] == 0 } {
    puts "$tag clock $name reaches no register"
    incr misses
    continue
  }
  lassign [stats $late] count low high mean

  # Macro clock pins that the timer does not list as registers
  if { [llength $sram] == 0 } {
    foreach pin $tree_pins {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if { [lsearch $macro_masters $master] >= 0 && [lsearch [get_name [get_property $pin clocks]] $name] >= 0 } {
        lappend sram [expr {[get_property $pin arrival_max_rise] - $edge_time}]
      }
    }
  }

  # Tree pins and their slew
  set limit [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : ""}]
  set worst 0.0
  set worst_pin ""
  set over 0
  set pin_count 0
  foreach pin $tree_pins {
    if { [lsearch [get_name [get_property $pin clocks]] $name] < 0 } {
      continue
    }
    incr pin_count
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set slew [expr {max($rise, $fall)}]
    puts $slew_file [format "%s %s %.4f %.4f" $name [get_full_name $pin] $rise $fall]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $limit ne "" && $slew > $limit } {
      incr over
      if { $over <= 5 } {
        puts [format "%s clock %s: slew %.3f ns at %s, over the limit of %.3f ns" $tag $name $slew [get_full_name $pin] $limit]
      }
    }
  }
  if { $over } {
    incr misses
  }

  puts "$tag clock $name"
  puts "  register insertion delay (late): [format_stats $late]"
  puts "  register insertion delay (early): [format_stats $early]"
  puts [format "  register skew (late): %.3f ns" [expr {$high - $low}]]
  puts "  SRAM insertion delay (late): [format_stats $sram]"
  puts [format "  tree pins: %d, worst slew %.3f ns at %s" $pin_count $worst $worst_pin]
  puts "  clock-path transition limit: [expr {$limit eq "" ? "none in the SDC" : "$limit ns, $over pins over it"}]"
  lappend summary [format "%s %s %s %d %.4f %.4f %.4f %.4f %d %.4f %s %d" $mode $corner $name $count $low $high $mean \
    [expr {$high - $low}] [llength $sram] $worst [expr {$limit eq "" ? "-" : $limit}] $over]
}
close $slew_file

set summary_file [open [file join $out_dir ${mode}_${corner}.sum] w]
puts $summary_file "# mode corner clock registers min_ns max_ns mean_ns skew_ns sram_pins worst_slew_ns limit_ns over"
foreach line $summary {
  puts $summary_file $line
}
close $summary_file

if { $misses } {
  stop "$misses clocks with a miss"
}
puts "$tag PASS"
exit 0
