set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_OUT)
set chain_count $::env(SCAN_CHAINS)
set max_depth 40

read_db $odb_file
set block [ord::get_db_block]
puts "scan_chains: read $odb_file, [llength [$block getInsts]] instances"

proc pass_through { master } {
  set name [$master getName]
  if { [string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] } {
    return buffer
  }
  if { [string match sg13g2_inv_* $name] } {
    return inverter
  }
  return ""
}

# Every scan step reachable from a net through buffers and inverters: {port|pin object inversions}.
proc scan_loads { net inversions depth } {
  global max_depth
  set found {}
  if { $depth > $max_depth } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SCD" } {
      lappend found [list pin $iterm $inversions]
      continue
    }
    set kind [pass_through [$inst getMaster]]
    if { $kind eq "" } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set step [expr {$kind eq "inverter" ? 1 : 0}]
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc flop_output_nets { inst } {
  set nets {}
  foreach name {Q Q_N} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend nets [list [$iterm getNet] [expr {$name eq "Q_N"}]]
    }
  }
  return $nets
}

# CHAINS
file mkdir $out_dir
set chain_file [open [file join $out_dir chains.txt] w]
set errors 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    puts "scan_chains: ERROR chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    incr errors
    continue
  }

  set length 0
  set inversions 0
  set first ""
  set last ""
  set visited {}
  set starts [list [list [$scan_in getNet] 0]]
  set ended 0
  while { !$ended } {
    set steps {}
    foreach start $starts {
      foreach step [scan_loads [lindex $start 0] [expr {$inversions + [lindex $start 1]}] 0] {
        lappend steps $step
      }
    }
    if { [llength $steps] != 1 } {
      set names {}
      foreach step $steps {
        lassign $step kind object
        lappend names [expr {$kind eq "port" ? [$object getName] : [[$object getInst] getName]}]
      }
      set place [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
      puts "scan_chains: ERROR chain $chain: [llength $steps] scan loads after $place ($names)"
      incr errors
      break
    }
    lassign [lindex $steps 0] kind object inversions
    if { $kind eq "port" } {
      if { [$object getName] ne "scan_out\[$chain\]" } {
        puts "scan_chains: ERROR chain $chain ends on [$object getName]"
        incr errors
      }
      set ended 1
      break
    }
    set inst [$object getInst]
    if { [dict exists $visited [$inst getName]] } {
      puts "scan_chains: ERROR chain $chain loops at [$inst getName]"
      incr errors
      break
    }
    dict set visited [$inst getName] 1
    incr length
    if { $first eq "" } {
      set first [$inst getName]
    }
    set last [$inst getName]
    set starts [flop_output_nets $inst]
  }
  if { $ended } {
    puts [format "scan_chains: chain %d: %d flops, %d inversions, %s to %s" $chain $length $inversions $first $last]
    puts $chain_file "$chain $length [expr {$inversions % 2}]"
  }
}
close $chain_file

# NETLIST
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [llength [$master getMTerms]] == 0 || [string match sg13g2_fill* [$master getName]]
         || [string match sg13g2_decap* [$master getName]] } {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters [file join $out_dir netlist.v]
puts "scan_chains: wrote [file join $out_dir netlist.v] and [file join $out_dir chains.txt]"
if { $errors } {
  puts "scan_chains: $errors errors"
  exit 1
}
exit 0
