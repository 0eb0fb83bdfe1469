set flow_dir [file dirname [info script]]
source [file join $flow_dir guides.tcl]

set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy

# RESET NETS
# Released from hold_resets.tcl.
foreach inst [$block getInsts] {
  if { [regexp {^u_(ring_)?reset/} [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
set halo $::env(MACRO_HALO)

# The placer's regions count every blockage against each region, which makes a small one overfull, so the
# register guides below are laid down after global placement and hold through legalization and repair.

# CARRIER PORT REGISTERS
set carrier_depth 40.0
set carrier_registers {}
set pin_low $core_uy
set pin_high $core_ly
foreach bterm [$block getBTerms] {
  if { ![string match cr_* [$bterm getName]] } {
    continue
  }
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  set pin_low [expr {min($pin_low, $y1)}]
  set pin_high [expr {max($pin_high, $y2)}]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "back" : "forward"}]
  lappend carrier_registers {*}[registers_from [$bterm getNet] $direction 1]
}
add_guide carrier_port [list $core_lx [expr {$pin_low - $carrier_depth}] \
  [expr {$core_lx + $carrier_depth}] [expr {$pin_high + $carrier_depth}]] [unique_insts $carrier_registers]

# SRAM CAPTURE REGISTERS AND PIN CELLS
# Read data reaches its capture register through at most an enable mux, so two gates deep is searched, and
# the mux's gates go in the strip with the registers (run 12: one 335 um west of its macro). The gates on
# the SRAM pins' own nets go in the strip too, because the macro's pins allow 0.595 ns of transition and
# 64 fF of load (run 07: a read mux 225 um from A_DOUT, and the enable gate 276 um from A_MEN).
set capture_reach 50.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {A_CLK B_CLK} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend registers {*}[registers_from $net forward 2]
      lappend registers {*}[gates_to_registers $net 2]
    }
    if { [llength [$net getITerms]] > 8 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set master [$cell getMaster]
      if { [$master isBlock] || [string match sg13g2_tie* [$master getName]] || [$master findMTerm GCLK] ne "NULL" } {
        continue
      }
      if { [$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal] } {
        lappend registers $cell
      }
    }
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if { [$inst getOrient] eq "MX" } {
    set strip [list $x1 [expr {$y2 + $halo}] $x2 [expr {$y2 + $capture_reach}]]
  } else {
    set strip [list $x1 [expr {$y1 - $capture_reach}] $x2 [expr {$y1 - $halo}]]
  }
  regexp {u_(dl|ct)_bank[0-9]+} [$inst getName] unit
  add_guide capture_$unit $strip [unique_insts $registers]
}

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]
