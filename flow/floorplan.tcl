set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Flops are swapped here because scan_replace fails once the power grid exists.
source [file join $flow_dir scan_replace.tcl]

# The swap makes new flop instances, and an exception keeps the instances that it named when it was read, so the
# two-cycle update paths of the functional SDC left this stage with empty lists (run 40's 2_floorplan.sdc) and
# global and detailed placement timed them in one cycle. The constraints are read again onto the swapped flops.
source $::env(TREE_SDC)

# CORE
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "Core %.2f x %.2f um holds %.0f um2 of cells and macros, %.1f%%" $core_width \
  [expr {$core_uy - $core_ly}] $cell_area [expr {100.0 * $cell_area / ($core_width * ($core_uy - $core_ly))}]]

# MACROS
set channel 40.0

proc find_macro { master_name unit } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    if { [regexp "(^|\[/.\])${unit}(\[/.\]|$)" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one $master_name under $unit, found [llength $found]."
  }
  return [lindex $found 0]
}

proc master_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set delay_line RM_IHPSG13_2P_256x32_c2_bm_bist
set centroid RM_IHPSG13_1P_256x32_c2_bm_bist
lassign [master_size [find_macro $delay_line u_dl_bank0]] delay_width delay_height
lassign [master_size [find_macro $centroid u_ct_bank0]] centroid_width centroid_height

set centroid_inner_x [expr {$core_ux - 2 * $centroid_width - $channel}]
set centroid_outer_x [expr {$core_ux - $centroid_width}]
set pin_gap [expr {$centroid_inner_x - $core_lx - $delay_width}]
if { $pin_gap < $channel } {
  utl::error FLW 902 [format "Core width %.1f um leaves %.1f um between the delay line and the centroid banks." \
    $core_width $pin_gap]
}

# The macros' pins are all on their lower edge, so the north row stays R0 and the south row is mirrored to MX.
set macro_plan [list \
  [list $delay_line u_dl_bank1 $core_lx [expr {$core_uy - $delay_height}] R0] \
  [list $delay_line u_dl_bank0 $core_lx $core_ly MX] \
  [list $centroid u_ct_bank2 $centroid_inner_x [expr {$core_uy - $centroid_height}] R0] \
  [list $centroid u_ct_bank3 $centroid_outer_x [expr {$core_uy - $centroid_height}] R0] \
  [list $centroid u_ct_bank0 $centroid_inner_x $core_ly MX] \
  [list $centroid u_ct_bank1 $centroid_outer_x $core_ly MX]]

set macro_boxes {}
foreach entry $macro_plan {
  lassign $entry master unit x y orientation
  set inst [find_macro $master $unit]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  lassign [master_size $inst] width height
  dict set macro_boxes $unit [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# CHANNELS
# Soft blockages keep global placement out of the channels between the centroid banks, whose mouths otherwise
# overflow in global routing. The wide gaps beside the delay line stay open for the ring and test logic.
# A hard blockage over the same box keeps tie cells and repair buffers out too: legalized into the channel,
# the SRAM pins' ties had to route round the macro corners, which overflowed in global routing (run 05).
foreach {left right} {u_ct_bank2 u_ct_bank3 u_ct_bank0 u_ct_bank1} {
  lassign [dict get $macro_boxes $left] left_x1 left_y1 left_x2 left_y2
  set channel [list $left_x2 $left_y1 [lindex [dict get $macro_boxes $right] 0] $left_y2]
  create_blockage -soft -region $channel
  create_blockage -region $channel
}

# PINS
source [file join $flow_dir pins.tcl]

# REGION GUIDES
source [file join $flow_dir regions.tcl]
