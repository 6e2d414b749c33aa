source [file join [file dirname [info script]] setup.tcl]

# counter macros onto the register tree
# Each macro clock pin joins the leaf net of the nearest register whose
# clock comes straight from a tree buffer, so the macro is clocked with the
# logic around it.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [$clock getNet]]
}
if {[llength $leaves] == 0} {
    error "cts: no register hangs on a tree buffer"
}
foreach entry $::ram_clock_pins {
    lassign $entry name pin net
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [$inst getLocation] ram_x ram_y
    set best ""
    set best_distance ""
    foreach leaf $leaves {
        lassign $leaf x y leaf_net
        set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts "cts: $name/$pin from $net to [$best getName]"
}

# register tree balance
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_balance.tcl]
detailed_placement

# scan chains by clock leaf
set lengths [scan_trace 4 {scan_in[%d]} {scan_out[%d]} 32]
scan_order_by_leaf 32 4 {scan_in[%d]} {scan_out[%d]}
if {[scan_trace 4 {scan_in[%d]} {scan_out[%d]} 32] ne $lengths} {
    error "cts: the top's chains changed length when ordered by clock leaf"
}

# port budgets against the balanced tree
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# setup and hold repair
# Hold repair after the tree met about 4,600 endpoints, mostly arrival inputs
# and scan paths between far branches, and reached the stock limit of 20%
# new buffers (RSZ-0060) at -107 ps.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
