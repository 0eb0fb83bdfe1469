set block [ord::get_db_block]

# Chains 0 to 7 shift on clk and chain 8 on ring_clk. No chain mixes domains, so no lockup latch is needed.
set chain_plan {clk {0 1 2 3 4 5 6 7} ring_clk {8}}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The clock port behind a flop, through clock gates and buffers, with inverted set for a falling edge.
proc clock_source { iterm } {
  set inverted 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master findMTerm GCLK] ne "NULL" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_inv_* [$master getName]] } {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inverted]
}

# A flop without a reset has its RESET_B tied high.
proc has_reset { inst } {
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" || [$reset getNet] eq "NULL" } {
    return 0
  }
  set driver [driver_of [$reset getNet]]
  return [expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net a port's own buffer drives or reads, so that chains join the port through it.
proc port_side_net { bterm } {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" } {
    set loads [$net getITerms]
    if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
      return [[[lindex $loads 0] getInst] findITerm X]
    }
  } else {
    set driver [driver_of $net]
    if { $driver ne "NULL" && [is_buffer [$driver getInst]] } {
      return [[$driver getInst] findITerm A]
    }
  }
  return "NULL"
}

# Gives a port a buffer of its own when it has none, placed beside the pin.
proc buffer_port { bterm } {
  set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set pin_net [$bterm getNet]
  set block [ord::get_db_block]
  set name [string map {[ _ ] _} [$bterm getName]]
  set inst [odb::dbInst_create $block $port_buffer scan_port_buffer_$name]
  set inner [odb::dbNet_create $block scan_port_net_$name]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach load [$pin_net getITerms] {
      $load disconnect
      $load connect $inner
    }
    [$inst findITerm A] connect $pin_net
    [$inst findITerm X] connect $inner
  } else {
    set driver [driver_of $pin_net]
    $driver disconnect
    $driver connect $inner
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $pin_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS BY DOMAIN
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  set master [$inst getMaster]
  if { $scan_enable eq "NULL" || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL" } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted
  if { $source eq "" } {
    utl::error FLW 931 "No clock port found behind [$inst getName]."
  }
  dict lappend domains $source [list $inst $inverted]
  dict set domain_of [$inst getName] $source
}

# SHIFT GROUPS
# A flop whose only load is the next flop's data input (a synchronizer's first stage) stays directly ahead of that
# flop, so no chain ends on a first stage and the stage feeds nothing else.
set next_stage {}
set has_previous {}
dict for {source members} $domains {
  foreach member $members {
    set inst [lindex $member 0]
    set q_net [[$inst findITerm Q] getNet]
    if { $q_net eq "NULL" } {
      continue
    }
    set loads [$q_net getITerms]
    set sinks {}
    foreach load $loads {
      if { [$load isInputSignal] } {
        lappend sinks $load
      }
    }
    if { [llength $sinks] != 1 } {
      continue
    }
    set sink [lindex $sinks 0]
    set sink_inst [$sink getInst]
    set sink_name [$sink_inst getName]
    if { [[$sink getMTerm] getName] eq "D" && [dict exists $domain_of $sink_name] && $sink_inst ne $inst
         && [dict get $domain_of $sink_name] eq $source && ![dict exists $has_previous $sink_name] } {
      dict set next_stage [$inst getName] $sink_inst
      dict set has_previous [$sink_inst getName] 1
    }
  }
}

# Threads the flops from scan_in to scan_out of one chain. The port was tied low in the netlist, so its tie is dropped.
proc stitch_chain { chain order scan_enable_net } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { [port_side_net $scan_in] eq "NULL" } {
    buffer_port $scan_in
  }
  set previous_net [[port_side_net $scan_in] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable_net
    set output [$inst findITerm Q]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block scan_net_[$inst getId]]
    }
    set previous_net [$output getNet]
  }

  if { [port_side_net $scan_out] eq "NULL" } {
    buffer_port $scan_out
  }
  set buffer_input [port_side_net $scan_out]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 } {
    set tie [driver_of $tie_net]
    if { $tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  $buffer_input connect $previous_net
}

# CHAINS BY LOCATION
# The flops of a domain are cut into vertical stripes of equal count. Each chain runs north along the west half
# of its stripe and back south along the east half, so it starts and ends near the scan pins on the south edge.
set scan_enable [port_side_net [$block findBTerm scan_en]]
set scan_enable_net [expr {$scan_enable eq "NULL" ? [[$block findBTerm scan_en] getNet] : [$scan_enable getNet]}]

foreach {source chains} $chain_plan {
  set members [dict get $domains $source]
  set inverted_of {}
  foreach member $members {
    dict set inverted_of [lindex $member 0] [lindex $member 1]
  }

  # Heads come first. Flops on a loop of single loads have no head and start groups of their own.
  set heads {}
  set rest {}
  foreach member $members {
    if { [dict exists $has_previous [[lindex $member 0] getName]] } {
      lappend rest [lindex $member 0]
    } else {
      lappend heads [lindex $member 0]
    }
  }
  set visited {}
  set groups {}
  foreach inst [concat $heads $rest] {
    if { [dict exists $visited $inst] } {
      continue
    }
    set group {}
    while { $inst ne "" && ![dict exists $visited $inst] } {
      dict set visited $inst 1
      lappend group [list $inst [dict get $inverted_of $inst]]
      set inst [expr {[dict exists $next_stage [$inst getName]] ? [dict get $next_stage [$inst getName]] : ""}]
    }
    lassign [center [lindex $group 0 0]] x y
    lappend groups [list $x $y $group]
  }
  set groups [lsort -integer -index 0 $groups]
  set per_chain [expr {int(ceil(double([llength $groups]) / [llength $chains]))}]

  set first 0
  foreach chain $chains {
    set stripe [lrange $groups $first [expr {$first + $per_chain - 1}]]
    incr first $per_chain
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]

    # The chain ends on the group nearest its end whose last flop has a reset, so that scan_out is known while
    # reset is asserted. That flop shifts on the chain's last edge and is never a synchronizer's first stage.
    set entries [concat $north $south]
    set last_inverted 1
    foreach entry $entries {
      foreach member [lindex $entry 2] {
        set last_inverted [expr {$last_inverted && [lindex $member 1]}]
      }
    }
    set last_index -1
    for { set index [expr {[llength $entries] - 1}] } { $index >= 0 } { incr index -1 } {
      lassign [lindex $entries $index 2 end] tail inverted
      if { $inverted == $last_inverted && [has_reset $tail] && ![dict exists $next_stage [$tail getName]] } {
        set last_index $index
        break
      }
    }
    if { $last_index < 0 } {
      utl::error FLW 932 "Scan chain $chain has no flop with a reset to end on."
    }
    set entries [concat [lreplace $entries $last_index $last_index] [list [lindex $entries $last_index]]]

    # Flops clocked on the falling edge go first, so that each one is loaded before a rising-edge flop reads it.
    set falling {}
    set rising {}
    foreach entry $entries {
      foreach member [lindex $entry 2] {
        if { [lindex $member 1] } {
          lappend falling [lindex $member 0]
        } else {
          lappend rising [lindex $member 0]
        }
      }
    }
    set order [concat $falling $rising]
    stitch_chain $chain $order $scan_enable_net
    puts [format "Scan chain %d on %s: %d flops, %s to %s" $chain $source [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
