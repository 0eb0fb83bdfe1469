# RESET NETS
# Timing-driven global placement rebuffers nets between its rounds, and stops on the reset release nets of
# several thousand pins (RSZ-2008). They are held here and released after global placement, where the
# placement repair buffers them.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^u_(ring_)?reset/} [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 100 } {
      $net setDoNotTouch 1
      puts "Held [$net getName] ([llength [$net getITerms]] pins) through global placement"
    }
  }
}
