source [file join [file dirname [info script]] setup.tcl]

# counter macros off the tree
# The tree builder puts the counter macros on the tiles' macro tree, which
# runs ahead of the registers. Their clock pins leave the clock net here and
# join the register tree after it is built.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ::ram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {[llength $::ram_clock_pins] != 20} {
    error "cts: found [llength $::ram_clock_pins] counter macro clock pins, not 20"
}

# clock trunk
source [file join [file dirname [info script]] clock_trunk.tcl]
build_clock_trunk

# tree builder below the taps and the clock gates
# Without the list of nets, the builder would buffer the trunk again; a
# gated net gets a tree only if it is listed.
set tree_nets {}
set block [ord::get_db_block]
foreach tap $::clock_taps {
    lappend tree_nets [[[[$block findInst $tap] findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The builder takes the names as one string, so the list's own quoting of
# escaped names is kept out of it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]]
puts "cts: tree built on [llength $tree_nets] nets"
