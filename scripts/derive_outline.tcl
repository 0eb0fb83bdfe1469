# Usage: openroad -no_init -exit scripts/derive_outline.tcl
# Reads FLOORPLAN_ODB (the scan-inserted netlist with its macros) and writes OUTLINE_FILE with the settings that
# flow/config.mk must hold: standard cells and macros at 53% of the core, 1.6:1, on whole sites and rows.
set target_utilization 0.53
set target_aspect 1.6
set margin 10.0

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if { $cell_count == 0 || $macro_area == 0.0 } {
  utl::error FLW 971 "$::env(FLOORPLAN_ODB) holds $cell_count standard cells and [format %.0f $macro_area] um2 of macros."
}

# SITE AND ROW
set row [lindex [$block getRows] 0]
if { $row eq "NULL" || $row eq "" } {
  utl::error FLW 972 "No rows in $::env(FLOORPLAN_ODB)."
}
set site [$row getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CORE AND DIE
set total [expr {$cell_area + $macro_area}]
set core_target [expr {$total / $target_utilization}]
set core_width [expr {round(sqrt($core_target * $target_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set lines {}
lappend lines [format "# %d standard cells, %.0f um2, and macros, %.0f um2: %.0f um2 in all" $cell_count $cell_area \
  $macro_area $total]
lappend lines [format "# core %.2f x %.2f um, %.2f%% utilization, aspect %.3f; die %.4f mm2" $core_width $core_height \
  [expr {100.0 * $total / ($core_width * $core_height)}] [expr {$core_width / $core_height}] \
  [expr {$die_width * $die_height / 1e6}]]
lappend lines [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
lappend lines [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] \
  [expr {$margin_y + $core_height}]]

set out [open $::env(OUTLINE_FILE) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
