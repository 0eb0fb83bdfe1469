# Feed points for the IR drop analysis where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
# Usage: openroad -no_init -exit scripts/feed_points.tcl with FEED_ODB, and optionally FEED_PITCH (um, per net),
# FEED_OFFSET (um, first VDD strap above the die's lower edge) and FEED_TOML (output file).
# The chip's straps are assumed horizontal, VDD and VSS alternating, so a net's straps lie FEED_PITCH apart and the
# other net's sit halfway between them.
set pitch [expr {[info exists ::env(FEED_PITCH)] ? $::env(FEED_PITCH) : 100.0}]
set offset [expr {[info exists ::env(FEED_OFFSET)] ? $::env(FEED_OFFSET) : 25.0}]

read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

set lines {}
foreach {net_name shift} [list VDD 0.0 VSS [expr {$pitch / 2}]] {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 961 "No net $net_name."
  }
  set points {}
  set seen {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" } {
        continue
      }
      set x1 [expr {double([$wire xMin]) / $dbu}]
      set x2 [expr {double([$wire xMax]) / $dbu}]
      set y1 [expr {double([$wire yMin]) / $dbu}]
      set y2 [expr {double([$wire yMax]) / $dbu}]
      if { $x2 - $x1 > $y2 - $y1 } {
        continue
      }
      set x [expr {($x1 + $x2) / 2}]
      for { set y [expr {$offset + $shift}] } { $y < $die_height } { set y [expr {$y + $pitch}] } {
        set point [format {["TopMetal1", %.2f, %.2f]} $x $y]
        if { $y >= $y1 && $y <= $y2 && ![dict exists $seen $point] } {
          dict set seen $point 1
          lappend points [list $x $y $point]
        }
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 962 "No upright TopMetal1 strap of $net_name crosses a TopMetal2 strap."
  }
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  puts "$net_name: [llength $points] feed points"
  set entries {}
  foreach point $points {
    lappend entries [lindex $point 2]
  }
  lappend lines "sources.$net_name = \[[join $entries {, }]\]"
}

set text "[join $lines \n]\n"
if { [info exists ::env(FEED_TOML)] } {
  set file [open $::env(FEED_TOML) w]
  puts -nonewline $file $text
  close $file
} else {
  puts -nonewline $text
}
