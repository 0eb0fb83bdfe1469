source $::env(FUNC_SDC)

# DESIGN GUIDE
# The cells' own transition limit of 2.5 ns lets a weak driver take over 1 ns on a long net. The flow repairs
# every net to 0.75 ns, so that placement and timing repair start from buffered wires. Sign-off keeps the
# functional SDC, which sets no such limit.
set_max_transition 0.75 [current_design]
