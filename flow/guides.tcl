proc is_register { inst } {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
}

proc box_um { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Each instance once, in id order. Sorting the handles themselves orders them by memory address, which changes
# from run to run, and detailed placement follows the order of a guide's members.
proc unique_insts { insts } {
  set by_id {}
  foreach inst $insts {
    dict set by_id [$inst getId] $inst
  }
  return [lmap id [lsort -integer [dict keys $by_id]] { dict get $by_id $id }]
}

# Registers reached from the net through at most depth gates, forward to loads or back to drivers.
proc registers_from { net direction depth } {
  set found {}
  set nets [list $net]
  for { set level 0 } { $level <= $depth && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { $direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          lappend found $inst
          continue
        }
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        foreach other [$inst getITerms] {
          set wanted [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if { $wanted && [$other getNet] ne "NULL" } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [unique_insts $found]
}

# Gates on the paths from the net forward to registers within depth gates. Clock gates are not followed.
proc gates_to_registers { net depth } {
  set found {}
  if { $depth == 0 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_register $inst] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL" } {
      continue
    }
    set reaches 0
    foreach other [$inst getITerms] {
      if { ![$other isOutputSignal] || [$other getNet] eq "NULL" } {
        continue
      }
      set onward [$other getNet]
      if { [llength [registers_from $onward forward 0]] > 0 } {
        set reaches 1
      }
      set deeper [gates_to_registers $onward [expr {$depth - 1}]]
      if { [llength $deeper] > 0 } {
        set reaches 1
        lappend found {*}$deeper
      }
    }
    if { $reaches } {
      lappend found $inst
    }
  }
  return [unique_insts $found]
}

# Confines the instances to the box, and moves placed ones into it. Other cells may still use the box.
# The box shrinks to whole sites and rows, or the legalizer leaves cells hanging over its edge.
proc add_guide { name box insts } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [box_um [$block getCoreArea]] core_lx core_ly
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  lassign $box x1 y1 x2 y2
  set x1 [expr {$core_lx + ceil(($x1 - $core_lx) / $site_width - 1e-6) * $site_width}]
  set x2 [expr {$core_lx + floor(($x2 - $core_lx) / $site_width + 1e-6) * $site_width}]
  set y1 [expr {$core_ly + ceil(($y1 - $core_ly) / $row_height - 1e-6) * $row_height}]
  set y2 [expr {$core_ly + floor(($y2 - $core_ly) / $row_height + 1e-6) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set moved 0
  foreach inst $insts {
    if { [$inst getGroup] ne "NULL" } {
      continue
    }
    $group addInst $inst
    incr count
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [box_um [$inst getBBox]] inst_x1 inst_y1 inst_x2 inst_y2
    set x [expr {min(max($inst_x1, $x1), $x2 - ($inst_x2 - $inst_x1))}]
    set y [expr {min(max($inst_y1, $y1), $y2 - ($inst_y2 - $inst_y1))}]
    if { $x != $inst_x1 || $y != $inst_y1 } {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
    }
  }
  puts [format "Region %s (%.0f %.0f %.0f %.0f): %d instances, %d moved in" $name $x1 $y1 $x2 $y2 $count $moved]
}
