# ABC SCRIPT
# Yosys puts the period (-D, from ABC_CLOCK_PERIOD_IN_PS) only into an inline abc script, where it
# replaces {D}, and never into a script file such as ORFS's own. Commas stand for spaces.
set timed_abc_script "+&get,-n;&st;&dch;&nf,{D};&put;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

# ORFS sets abc_script to its area or speed script file, and the trace replaces that choice as it is made.
proc use_timed_abc_script { args } {
  set ::abc_script $::timed_abc_script
}
trace add variable ::abc_script write use_timed_abc_script

# ORFS SYNTHESIS
source $::env(SCRIPTS_DIR)/synth.tcl

# SCRIPT CHECK
# A renamed variable in a later ORFS would leave the trace idle and abc on ORFS's own script.
if { ![info exists abc_script] || $abc_script ne $timed_abc_script } {
  error "abc ran without the timed script"
}
