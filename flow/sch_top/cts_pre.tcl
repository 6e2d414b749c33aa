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
