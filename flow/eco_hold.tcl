# ECO HOLD LIST
# Lists the pins that miss hold by less than the margin, read as sign-off reads them: one corner loaded, and the
# mode's SDC sourced in this session on the extracted routed wires, so that each port budget counts from the
# register nearest the tree's mean arrival of this layout. The flow's own session keeps the SDC that write_sdc
# saved after the clock tree, whose reference registers were picked from estimated wires; run 19's ECO read
# scan_in[1] into a delay-line flop as met there, and sign-off, re-picking the reference, read -0.006 ns.
# Called by eco.tcl, one process for each mode and corner. Writes ECO_HOLD_OUT: one line a pin, name and slack.
set corner $::env(ECO_HOLD_CORNER)
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "eco_hold: no libraries for corner $corner" }
}
foreach library $libraries { read_liberty $library }
read_db $::env(ECO_ODB)
read_spef $::env(ECO_STEM).$corner.spef
set ::clock_tree_built 1
source $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_HOLD_OUT).part w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 \
                -endpoint_path_count 1] {
  puts $out "[get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
  incr count
}
close $out
puts [format "ECO timing: %s at %s, setup %.4f ns (TNS %.2f ns), hold %.4f ns" [file tail $::env(ECO_HOLD_SDC)] $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
file rename -force $::env(ECO_HOLD_OUT).part $::env(ECO_HOLD_OUT)
puts "ECO hold list: [file tail $::env(ECO_HOLD_SDC)] at $corner, $count pins under $::env(ECO_HOLD_MARGIN) ns, worst [format %.4f [sta::worst_slack -min]] ns"
