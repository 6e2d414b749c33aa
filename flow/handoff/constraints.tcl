source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEW_SPEF)

# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure on the routed tree once it is marked as built. The
# SDC written out names the register they settled on, and reads without the
# sign-off's script.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "constraints: done"
