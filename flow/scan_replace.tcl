# SCAN REPLACE
# Chains are stitched after global placement by scan_stitch.tcl, so the scan pins stay open until then.
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  if { [$master isBlock] || [$master findMTerm GCLK] ne "NULL" } {
    continue
  }
  if { [$master findMTerm SCE] ne "NULL" } {
    incr scan_flops
  } else {
    incr plain_flops
  }
}
puts "Scan flops $scan_flops, flops left without scan $plain_flops"
