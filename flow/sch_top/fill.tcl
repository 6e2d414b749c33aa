# fill and decap cells
# They go in ahead of the router, so that it sees their M1 shapes.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
