read_db $::env(RESULTS_DIR)/4_cts.odb

# tap cells have no timing view, so they are left out as in the final netlist
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/4_cts.v
puts "netlist: done"
