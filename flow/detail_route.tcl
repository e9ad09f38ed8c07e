# FILL BEFORE ROUTING
# Filler and decap cells go in before the router runs, so its wires keep clear of their metal.
# Added after routing, the decaps can break spacing to wires already there. The fill step then
# finds the rows full.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
