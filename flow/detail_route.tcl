# FILL
# Fill goes in ahead of detailed routing, which then routes around its rails and leaves it clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
