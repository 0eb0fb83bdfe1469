# Usage: openroad -no_init -exit scripts/check_floorplan.tcl
# Reads FLOW_CONFIG (flow/config.mk), FLOORPLAN_ODB and PLACED_ODB from the environment.

set target_utilization 53.0
set utilization_tolerance 2.0
set target_aspect 1.6
set aspect_tolerance 0.05
set target_channel 40.0
set scan_chains 9
set top_layer Metal5
set macro_plan {
  u_dl_bank1 RM_IHPSG13_2P_256x32_c2_bm_bist {north west} R0
  u_dl_bank0 RM_IHPSG13_2P_256x32_c2_bm_bist {south west} MX
  u_ct_bank2 RM_IHPSG13_1P_256x32_c2_bm_bist {north} R0
  u_ct_bank3 RM_IHPSG13_1P_256x32_c2_bm_bist {north east} R0
  u_ct_bank0 RM_IHPSG13_1P_256x32_c2_bm_bist {south} MX
  u_ct_bank1 RM_IHPSG13_1P_256x32_c2_bm_bist {south east} MX
}
set pin_sides {
  smp_* west mc_* west cr_* west sym_* east
  ring_* north clk north rst_n north
  test_mode south scan_* south
}

set failures 0

proc report { ok name detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if { $failures > 0 } {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

proc um { value } {
  return [expr {double($value) / 1000}]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc find_macro { master_name unit } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name
         && [regexp "(^|\[/.\])${unit}(\[/.\]|$)" [$inst getName]] } {
      return $inst
    }
  }
  return "NULL"
}

# FLOW SETTINGS
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
if { ![file readable $config_file] } {
  report 0 settings "cannot read $config_file"
  finish
}
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $handle

set missing 0
foreach key {DIE_AREA CORE_AREA MAX_ROUTING_LAYER MACRO_HALO} {
  if { ![dict exists $settings $key] } {
    report 0 settings "$key is not set in $config_file"
    set missing 1
  }
}
if { $missing } {
  finish
}
foreach key {CORE_UTILIZATION CORE_ASPECT_RATIO} {
  report [expr {![dict exists $settings $key]}] setting_fixed_outline \
    "$key [expr {[dict exists $settings $key] ? "is set, so the outline would follow the netlist" : "is not set"}]"
}
set setting_die [dict get $settings DIE_AREA]
set setting_core [dict get $settings CORE_AREA]
if { [llength $setting_die] != 4 || [llength $setting_core] != 4 } {
  report 0 setting_outline "DIE_AREA {$setting_die} and CORE_AREA {$setting_core} need four figures each"
  finish
}
lassign $setting_core setting_lx setting_ly setting_ux setting_uy
set setting_aspect [expr {($setting_ux - $setting_lx) / ($setting_uy - $setting_ly)}]
report [expr {abs($setting_aspect - $target_aspect) <= $aspect_tolerance}] \
  setting_aspect [format "core width over height %.3f from CORE_AREA, target %.2f +-%.2f" \
  $setting_aspect $target_aspect $aspect_tolerance]
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  setting_top_layer "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], required $top_layer"
set halo [dict get $settings MACRO_HALO]

# FLOORPLAN DATABASE
set readable 1
foreach key {FLOORPLAN_ODB PLACED_ODB} {
  if { ![info exists ::env($key)] || ![file readable $::env($key)] } {
    report 0 database "$key is not set or not readable"
    set readable 0
  }
}
if { !$readable } {
  finish
}

# The floorplan database is read on its own, since the core is sized from its scan netlist.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
report [expr {[$block getDbUnitsPerMicron] == 1000}] database_units "[$block getDbUnitsPerMicron] per um"
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set cell_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master findMTerm SCE] ne "NULL" && [$master findMTerm GCLK] eq "NULL" } {
    incr scan_flops
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
report [expr {$scan_flops > 0}] floorplan_scan_netlist "$scan_flops scan flops in the floorplan database"
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] floorplan_utilization \
  [format "%.1f%% (%.0f um2 of cells and macros in %.1f x %.1f um)" $utilization $cell_area $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] floorplan_aspect \
  [format "width over height %.3f, target %.2f +-%.2f" $aspect $target_aspect $aspect_tolerance]

# PLACED DATABASE
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set tolerance 0.5

# The outline must be the fixed one, whatever the netlist.
set die_match 1
foreach placed [list $die_lx $die_ly $die_ux $die_uy] fixed $setting_die {
  set die_match [expr {$die_match && abs($placed - $fixed) < 0.001}]
}
report $die_match fixed_die [format "die %.2f %.2f %.2f %.2f, DIE_AREA {%s}" $die_lx $die_ly $die_ux $die_uy $setting_die]
set core_match 1
foreach placed [list $core_lx $core_ly $core_ux $core_uy] fixed $setting_core {
  set core_match [expr {$core_match && abs($placed - $fixed) < 0.001}]
}
report $core_match fixed_core [format "core %.2f %.2f %.2f %.2f, CORE_AREA {%s}" $core_lx $core_ly $core_ux $core_uy $setting_core]

# MACROS
set boxes {}
foreach {unit master corners orientation} $macro_plan {
  set inst [find_macro $master $unit]
  if { $inst eq "NULL" } {
    report 0 macro_$unit "no $master under $unit"
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  dict set boxes $unit [list $x1 $y1 $x2 $y2]
  set flush {}
  foreach corner $corners {
    switch $corner {
      north { lappend flush [expr {abs($y2 - $core_uy) <= $tolerance}] }
      south { lappend flush [expr {abs($y1 - $core_ly) <= $tolerance}] }
      west { lappend flush [expr {abs($x1 - $core_lx) <= $tolerance}] }
      east { lappend flush [expr {abs($x2 - $core_ux) <= $tolerance}] }
    }
  }
  report [expr {[lsearch $flush 0] < 0}] macro_flush_$unit \
    [format "%s edge of the core, box %.2f %.2f %.2f %.2f" $corners $x1 $y1 $x2 $y2]
  report [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}] macro_orientation_$unit \
    "[$inst getOrient] [$inst getPlacementStatus], required $orientation and fixed"

  # Signal pins must face the logic band, so away from the core edge that the macro sits on.
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set lowest [tcl::mathfunc::min {*}$pin_y]
  set highest [tcl::mathfunc::max {*}$pin_y]
  if { "north" in $corners } {
    set facing [expr {$highest - $y1 <= 1.0}]
    set edge "lower edge at [format %.2f $y1]"
  } else {
    set facing [expr {$y2 - $lowest <= 1.0}]
    set edge "upper edge at [format %.2f $y2]"
  }
  report $facing macro_pins_$unit [format "%d signal pins between y %.2f and %.2f, %s" \
    [llength $pin_y] $lowest $highest $edge]
}

# CHANNELS AND KEEP-OUTS
proc soft_cover { x1 y1 x2 y2 } {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { ![$blockage isSoft] } {
      continue
    }
    lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
    if { $bx1 <= $x1 + 0.01 && $by1 <= $y1 + 0.01 && $bx2 >= $x2 - 0.01 && $by2 >= $y2 - 0.01 } {
      return 1
    }
  }
  return 0
}

if { [dict size $boxes] == 6 } {
  foreach {left right exact} {u_ct_bank2 u_ct_bank3 1 u_ct_bank0 u_ct_bank1 1 u_dl_bank1 u_ct_bank2 0 u_dl_bank0 u_ct_bank0 0} {
    lassign [dict get $boxes $left] lx1 ly1 lx2 ly2
    lassign [dict get $boxes $right] rx1 ry1 rx2 ry2
    set gap [expr {$rx1 - $lx2}]
    set ok [expr {$exact ? abs($gap - $target_channel) <= $tolerance : $gap >= $target_channel - $tolerance}]
    report $ok channel_${left}_$right [format "%.2f um, required %s%.0f" $gap [expr {$exact ? "" : "at least "}] $target_channel]
    if { $exact } {
      set covered [soft_cover $lx2 [expr {max($ly1, $ry1)}] $rx1 [expr {min($ly2, $ry2)}]]
      report $covered channel_blockage_${left}_$right "soft placement blockage over the channel"
    }
  }
}

dict for {unit box} $boxes {
  lassign $box x1 y1 x2 y2
  set keep_x1 [expr {max($x1 - $halo, $core_lx)}]
  set keep_y1 [expr {max($y1 - $halo, $core_ly)}]
  set keep_x2 [expr {min($x2 + $halo, $core_ux)}]
  set keep_y2 [expr {min($y2 + $halo, $core_uy)}]
  set intruding 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    if { $rx1 < $keep_x2 - 0.01 && $rx2 > $keep_x1 + 0.01 && $ry1 < $keep_y2 - 0.01 && $ry2 > $keep_y1 + 0.01 } {
      incr intruding
    }
  }
  set cells_inside 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    lassign [box_um [$inst getBBox]] ix1 iy1 ix2 iy2
    if { $ix1 < $keep_x2 - 0.01 && $ix2 > $keep_x1 + 0.01 && $iy1 < $keep_y2 - 0.01 && $iy2 > $keep_y1 + 0.01 } {
      incr cells_inside
    }
  }
  report [expr {$intruding == 0 && $cells_inside == 0}] keepout_$unit \
    "$halo um halo: $intruding rows and $cells_inside cells inside"
}

# PIN SIDES
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $pin_sides {
    if { [string match $pattern $name] } {
      set side $wanted
      break
    }
  }
  set pins [$bterm getBPins]
  if { $side eq "" || [llength $pins] == 0 } {
    lappend wrong "$name (no side)"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x1 y1 x2 y2
  switch $side {
    west { set ok [expr {abs($x1 - $die_lx) <= 0.01}] }
    east { set ok [expr {abs($x2 - $die_ux) <= 0.01}] }
    north { set ok [expr {abs($y2 - $die_uy) <= 0.01}] }
    south { set ok [expr {abs($y1 - $die_ly) <= 0.01}] }
  }
  incr checked
  if { !$ok } {
    lappend wrong "$name (not $side)"
  }
}
report [expr {[llength $wrong] == 0}] pin_sides "$checked ports checked[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 9] {, }]" : ""}]"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level } {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getName] eq "TopMetal2" } {
          lappend above "supply [$net getName] on TopMetal2"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  foreach layer_name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $layer_name]
    if { [$wire getLength] > 0 && [llength [odb::dbWire_getShapes $wire]] > 0 } {
      foreach shape [odb::dbWire_getShapes $wire] {
        if { [$shape getTechLayer] eq $layer } {
          lappend above "net [$net getName] on $layer_name"
          break
        }
      }
    }
  }
}
report [expr {[llength $above] == 0}] routing_layers \
  "no signal above $top_layer and no TopMetal2[expr {[llength $above] ? ": [join [lrange [lsort -unique $above] 0 9] {, }]" : ""}]"

# SCAN CHAINS
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 50 && $net ne "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          set pin [$driver findITerm $input]
          if { $pin ne "NULL" } {
            set next [$pin getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc next_through_buffers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SCD" } {
      lappend found [list flop $inst]
    } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dly* [[$inst getMaster] getName]] } {
      lappend found {*}[next_through_buffers [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set stitched 0
set in_chains 0
set chain_faults {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in eq "NULL" } {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set length 0
  set domains {}
  set steps [next_through_buffers [$scan_in getNet]]
  set end ""
  set last "NULL"
  while { [llength $steps] == 1 && [lindex $steps 0 0] eq "flop" && $length < 100000 } {
    set last [lindex $steps 0 1]
    incr length
    dict set domains [clock_port $last] 1
    set steps [next_through_buffers [[$last findITerm Q] getNet]]
  }
  set ports {}
  foreach step $steps {
    if { [lindex $step 0] eq "port" } {
      lappend ports [lindex $step 1]
    }
  }
  if { $length == 0 || "scan_out\[$chain\]" ni $ports } {
    lappend chain_faults "chain $chain breaks after $length flops"
    continue
  }
  if { [dict size $domains] != 1 } {
    lappend chain_faults "chain $chain mixes [dict keys $domains]"
    continue
  }
  # A chain must not end on a synchronizer's first stage, a flop whose only data load is the next flop.
  set data_loads 0
  set sync_like 0
  foreach iterm [[[$last findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" } {
      incr data_loads
      if { [[$iterm getMTerm] getName] eq "D" } {
        set sync_like 1
      }
    }
  }
  if { $data_loads == 1 && $sync_like } {
    lappend chain_faults "chain $chain ends on [$last getName], which feeds only another flop"
  }
  incr stitched
  incr in_chains $length
  puts [format "  chain %d: %d flops on %s" $chain $length [dict keys $domains]]
}
set placed_scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCE] ne "NULL" && [$master findMTerm GCLK] eq "NULL" } {
    incr placed_scan_flops
  }
}
report [expr {$stitched == $scan_chains && [llength $chain_faults] == 0 && $in_chains == $placed_scan_flops}] scan_chains \
  "$stitched of $scan_chains chains stitched, $in_chains of $placed_scan_flops scan flops[expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"

finish
