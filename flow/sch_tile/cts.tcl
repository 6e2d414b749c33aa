# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
