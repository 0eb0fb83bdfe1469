set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Pins sit six tracks apart on the cells' track grid.
set side_pitch [expr {6 * 0.42}]
set top_pitch [expr {6 * 0.48}]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc macro_box { master_pattern unit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]]
         && [regexp "(^|\[/.\])${unit}(\[/.\]|$)" [$inst getName]] } {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  utl::error FLW 911 "No macro $master_pattern under $unit."
}

# Places the ports in order from start along one die edge, snapped to the layer's tracks.
proc place_row { names layer edge start pitch track } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position $start
  foreach name $names {
    set along [expr {round($position / $track) * $track}]
    switch $edge {
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# WEST EDGE
set west_names [concat \
  [ports_matching {smp_valid smp_ready smp_sof smp_eof smp_i* smp_q*}] \
  [ports_matching {mc_*}]]
set carrier_names [ports_matching {cr_*}]
set middle [expr {($core_ly + $core_uy) / 2}]
set west_start [expr {$middle - [llength $west_names] * $side_pitch / 2}]
place_row $west_names Metal3 west $west_start $side_pitch 0.42
set carrier_start [expr {$west_start + ([llength $west_names] + 8) * $side_pitch}]
place_row $carrier_names Metal3 west $carrier_start $side_pitch 0.42

# EAST EDGE
set east_names [ports_matching {sym_*}]
set east_start [expr {$middle - [llength $east_names] * $side_pitch / 2}]
place_row $east_names Metal3 east $east_start $side_pitch 0.42

# NORTH GAP
set north_names [concat [ports_matching {clk rst_n}] [ports_matching {ring_*}]]
set gap_lx [lindex [macro_box RM_IHPSG13_2P_* u_dl_bank1] 2]
set gap_ux [lindex [macro_box RM_IHPSG13_1P_* u_ct_bank2] 0]
set north_start [expr {($gap_lx + $gap_ux) / 2 - [llength $north_names] * $top_pitch / 2}]
place_row $north_names Metal2 north $north_start $top_pitch 0.48

# SOUTH GAP
set south_names [concat \
  [ports_matching {test_mode scan_en}] [ports_matching {scan_in*}] [ports_matching {scan_out*}]]
set gap_lx [lindex [macro_box RM_IHPSG13_2P_* u_dl_bank0] 2]
set gap_ux [lindex [macro_box RM_IHPSG13_1P_* u_ct_bank0] 0]
set south_start [expr {($gap_lx + $gap_ux) / 2 - [llength $south_names] * $top_pitch / 2}]
place_row $south_names Metal2 south $south_start $top_pitch 0.48

# Every signal port must belong to one of the groups above.
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 912 "Ports without a side: $unplaced"
}
