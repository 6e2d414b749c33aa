source [file join [file dirname [info script]] setup.tcl]
::floorplan::derive

# tiles in facing pairs
set block [ord::get_db_block]
for {set index 0} {$index < 8} {incr index} {
    lassign [::floorplan::tile_site $index] x y orientation
    place_macro -macro_name u_tile$index -location [list $x $y] -orientation $orientation
}

# counter macros in one column along the west edge, pins facing east
set rams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    $inst getName
}]]
if {[llength $rams] != 10} {
    error "macros: found [llength $rams] counter macros, not 10"
}

# Each macro draws about 10 mA, which the M8 and M9 mesh carries from the
# bump column nearest to the west edge, whose rows alternate VDD and VSS. A
# macro at a bump row lies 50 um from the nearest bump of the other net, and
# one in a corner of the outline 70 um, so the macros stand in pairs about
# the midpoints between rows, no more than 34 um in y from either net's bump.
set west_x [tcl::mathfunc::min {*}[lmap bump [::floorplan::bumps] {lindex $bump 1}]]
set rows [lsort -real [lmap bump [::floorplan::bumps] {
    if {[lindex $bump 1] != $west_x} continue
    lindex $bump 2
}]]
set midpoints {}
for {set index 1} {$index < [llength $rows]} {incr index} {
    lappend midpoints [expr {([lindex $rows [expr {$index - 1}]] + [lindex $rows $index]) / 2}]
}
if {2 * [llength $midpoints] != [llength $rams]} {
    error "macros: [llength $midpoints] midpoints between the west bump rows for [llength $rams] macros"
}

set ram_x [expr {2 * $::floorplan::margin}]
set halo 0.54
set index 0
foreach middle $midpoints {
    set below [::floorplan::snap [expr {$middle - $halo - $::floorplan::ram_height}] $::floorplan::row]
    set above [::floorplan::snap [expr {$middle + $halo}] $::floorplan::row]
    foreach ram_y [list $below $above] {
        place_macro -macro_name [lindex $rams $index] -location [list $ram_x $ram_y] -orientation MY
        incr index
    }
}
