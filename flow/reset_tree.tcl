# RESET RELEASE TREES
# The placement repair buffers rst_an and ring_rst_an for fanout alone, which left leaves 2 to 11 buffers deep and
# runs of unit buffers on 400 to 1,100 um of wire (run 13). Each tree is rebuilt here from its synchronizer in
# levels of at most eight loads, every reset pin at the same depth, the groups cut by location.
set reset_fanout 8
set reset_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_root_size sg13g2_buf_16

proc center_of { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Splits the loads into the given number of groups by halving along the longer side.
proc split_by_location { loads groups } {
  if { $groups == 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set left_groups [expr {$groups / 2}]
  set left_count [expr {int(ceil(double([llength $loads]) * $left_groups / $groups))}]
  return [concat [split_by_location [lrange $loads 0 [expr {$left_count - 1}]] $left_groups] \
    [split_by_location [lrange $loads $left_count end] [expr {$groups - $left_groups}]]]
}

proc add_buffer { block master name x y loads } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  if { ![regexp {^u_(ring_)?reset/} [$inst getName]] || [is_tree_buffer $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend roots $iterm
    }
  }
}

foreach root $roots {
  set root_net [$root getNet]

  # PRESENT TREE
  set buffers {}
  set reset_pins {}
  set other_pins {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_buffer $inst] } {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "RESET_B" } {
        lappend reset_pins $iterm
      } else {
        lappend other_pins $iterm
      }
    }
  }
  if { [llength $reset_pins] <= $reset_fanout } {
    continue
  }
  set replaced [llength $buffers]

  # TEAR DOWN
  foreach iterm [concat $reset_pins $other_pins] {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # LEVELS
  set prefix reset_tree_[regsub -all {[^A-Za-z0-9]} [$root_net getName] _]
  # Other loads, such as the synchronous copy's first stage, hang on the leaf level so that the root net stays short.
  set loads [lmap iterm [concat $reset_pins $other_pins] { concat [center_of $iterm] [list $iterm] }]
  set level 0
  set added 0
  while { [llength $loads] > $reset_fanout } {
    set master [lindex $reset_sizes [expr {min($level, [llength $reset_sizes] - 1)}]]
    set groups [split_by_location $loads [expr {([llength $loads] + $reset_fanout - 1) / $reset_fanout}]]
    set loads {}
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set buffer [add_buffer $block $master ${prefix}_${level}_$index $x $y $group]
      lappend loads [list $x $y [$buffer findITerm A]]
      incr index
      incr added
    }
    puts "Reset tree [$root_net getName]: level $level, [llength $groups] x $master"
    incr level
  }

  # The top buffers can lie up to half the core away, so a strong root is placed beside the synchronizer.
  lassign [center_of $root] x y
  set buffer [add_buffer $block $reset_root_size ${prefix}_root $x $y $loads]
  [$buffer findITerm A] connect $root_net
  incr added
  puts "Reset tree [$root_net getName]: [llength $reset_pins] reset pins, $replaced buffers replaced by $added\
    in [expr {$level + 1}] levels"
}

estimate_parasitics -placement
