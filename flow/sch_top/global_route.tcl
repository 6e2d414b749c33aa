# Global route of the top, kept with its overflow. The flow's own stage
# routes again without -allow_congestion after each repair and stops there
# (GRT-0116), so this stage takes its place until the floorplan answers the
# overflow (record: sch_top clock tree and routing).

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

pin_access
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# timing on global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide

# antennas
# The estimate and the guides come first, since after repair_antennas the
# router's routes were no longer there to estimate from (EST-0005).
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "global_route: done"
