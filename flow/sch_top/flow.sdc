source constraints/sch_top_func.sdc

# The flow times scan_en as a functional input, so the shift paths through
# every SI pin and clock gate get hold repair at the same clock edges that
# the shift mode uses. Its budgets count from the mean register arrival, as
# in that mode. Its setup is held to the shift period of ten cycles, as in
# that mode, and its hold check stays at the launch edge; without that, the
# enable tree met a one-cycle setup at the clock tree by 9 ps only.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
