# Global route of the top in place of the flow's stage, which routes again
# without -allow_congestion after each repair and stops on any overflow left
# (GRT-0116). The records sch_top clock tree and routing and sch_top routing
# over the tiles give the reasons for each setting.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

# clock trunk rules
# The tree builder gives the trunk nets a double-spacing rule. With the
# route overflowed, the router takes that rule off three nets at a time and
# repeats all its extra iterations for each three (GRT-0273), so it is
# taken off every net here.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
utl::info FLW 930 "global route: non-default rule taken off $dropped nets."

# M7 over the tiles
# The router takes the top routing layer over a block that obstructs the
# layer below it for a shelf with no layer above, and gives it no capacity,
# so every top route had to find its way through the channels. M8 is named
# as the top layer with no capacity, which keeps M7's tracks over the tiles.
# M8 carries power only: the guides are checked for it below, and the
# detailed route gets M7 as its top layer again.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# upper layer derating
# With M7 open, the route still overflowed on M7 over u_tile0, which carries
# the wires of both west pairs, and horizontally in the trunk at the two
# junctions where the buses turn north. No cell pin lies on M6 or M7, and
# over the tiles M7 holds only straight wires without vias, so these two
# layers are derated less than the flow's 25%.
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

pin_access
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# timing on global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# electrical repair on global-route parasitics
# Timing repair is left out. The setup and hold misses here come from the
# register tree's skew, up to 400 ps between branches (record: sch_top
# routing over the tiles), and in a trial run repair took 13 minutes to move
# the worst setup slack from -318 to -282 ps.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide

# guides above M7
set guides [open $::env(RESULTS_DIR)/route.guide]
set upper [regexp -all -line {^\S+ \S+ \S+ \S+ M[89]$} [read $guides]]
close $guides
if {$upper > 0} {
  error "global route: $upper guides on M8 or M9"
}

# antennas
# The estimate and the guides come first, since after repair_antennas the
# router's routes were no longer there to estimate from (EST-0005).
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

set_routing_layers -signal M2-M7 -clock M4-M7
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "global_route: done"
