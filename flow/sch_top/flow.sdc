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

# A scan input captures only with scan_en high, which is the shift mode,
# whose scan_clk has a period of ten cycles. Its setup is held to that
# period as there, and its hold to the launch edge. Timed at one cycle, the
# chains ordered by clock leaf put setup repair on links between leaves.
set_multicycle_path 10 -setup -to [get_pins -hierarchical */SI]
set_multicycle_path 9 -hold -to [get_pins -hierarchical */SI]
