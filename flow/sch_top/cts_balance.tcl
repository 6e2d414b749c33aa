# register tree balance
# Each tap of the trunk is first delayed as a whole to the latest tile's
# flops, counted at the pin arrival plus the insertion delay of the tile's
# slow view, since the tiles' own trees are longer than the top's. The tree
# builder then leaves the registers under each tap spread, and the clock
# gates' registers early. Every clock net that drives registers directly
# and whose registers arrive early gets a chain of buffers in front of
# them, so that they reach the 90th percentile of all registers.

source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_balance_stage cts
set latency [tile_latency]
report_worst_slack -max > /dev/null
report_loads "after the tree builder" $latency
balance_taps $::clock_register_root [concat $::clock_taps $::clock_gate_feeds] $latency {} {estimate_parasitics -placement}
set values [report_loads "after the tap chains" $latency]
balance_loads [percentile $values 0.9] $latency 2 {} {estimate_parasitics -placement}
