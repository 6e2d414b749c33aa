source constraints/sch_top_func.sdc

# The flow times scan_en as a functional input, so the shift paths through
# every SI pin and clock gate get hold repair at the same clock edges that
# the shift mode uses. Its budgets count from the mean register arrival, as
# in that mode; the setup budget is the full cycle, tighter than the shift
# period, so no multicycle path is needed.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
