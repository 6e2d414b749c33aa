source [file join [file dirname [info script]] setup.tcl]
::floorplan::derive

# trunk anchors
# Global placement pulls the buses into the channel row, where the tiles'
# pins are, and the row cannot carry them. The trunk's own cells are
# therefore moved into the trunk after the first global placement and held
# there, the rest is unplaced and placed again around them (the
# incremental mode skips a design whose cells are all placed), and the
# anchors are released for legalisation. Regions cannot do this on a rectilinear die: global
# placement counts the notch into each region's taken area (GPL-0302) and
# diverges.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set row $::floorplan::row
set top [expr {$::floorplan::trunk - $::floorplan::margin}]
set drop_bottom [expr {$top - 24 * $row}]
set junction_bottom [expr {$drop_bottom - 12 * $row}]
set launch_bottom [expr {$junction_bottom - 39 * $row}]
set trunk_west [lindex [::floorplan::tile_site 0] 0]
set trunk_east [expr {[lindex [::floorplan::tile_site 4] 0] + $::floorplan::tile_width}]
proc column_span {column} {
    set x [lindex [::floorplan::tile_site [expr {2 * $column}]] 0]
    return [list $x [expr {$x + $::floorplan::tile_width}]]
}

# Left free, global placement drew the counter unit's grant history, which
# is loaded from the wbus history register, to the west junction, where
# with its hold buffers it packed the trunk and the global route
# overflowed. Anchored in the west column beside the counter macros, it
# filled the column's foot to 67-77% with up to 91 hold buffers in 10 um,
# and the route overflowed there both ways. It goes to the trunk's west
# end instead, below the drop and merge rows, east of the macros' halo
# and under the west pair column's first quarter, which placement had left
# at 1-23%.
set column_west [expr {2 * $::floorplan::margin + $::floorplan::ram_width + 1.08 + $::floorplan::margin}]
set history_east [expr {$trunk_west + $::floorplan::tile_width / 4.0}]

# anchor boxes, first match wins: x from, x to, y from, y to (um)
set anchors [list \
    u_voq_ctr.grant_* [list $column_west $history_east $::floorplan::margin $junction_bottom] \
    u_voq_ctr.select_hot* [list $column_west $history_east $::floorplan::margin $junction_bottom] \
    u_wbus.u_drop_west/* [concat [column_span 0] $drop_bottom $top] \
    u_wbus.u_drop_middle/* [concat [column_span 1] $drop_bottom $top] \
    u_wbus.u_drop_east/* [concat [column_span 2] $drop_bottom $top] \
    u_cand_west/* [concat [column_span 0] $junction_bottom $drop_bottom] \
    u_cand_middle/* [concat [column_span 1] $junction_bottom $drop_bottom] \
    u_cand_east/* [concat [column_span 2] $junction_bottom $drop_bottom] \
    u_wbus.hist* [list $trunk_west $trunk_east $::floorplan::margin $launch_bottom] \
    u_wbus.* [concat [column_span 0] $launch_bottom $junction_bottom]]

# Each cell goes to the mean x of the tile pins that it reaches through at
# most one other cell, or is spread along the box in name order when it
# reaches none, and the cells of one box take its rows in turn. Cells on one
# point stop the timing-driven rebuffering (RSZ-2008).
proc tile_pin_x {inst depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[[$cell getMaster] isBlock]} {
                if {[[$cell getMaster] getName] eq "sch_tile"} {
                    lassign [$other getAvgXY] ok x y
                    if {$ok} {
                        lappend found $x
                    }
                }
            } elseif {$depth > 0} {
                lappend found {*}[tile_pin_x $cell [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {pattern box} $anchors {
        if {[string match $pattern $name]} {
            dict lappend groups $pattern $inst
            break
        }
    }
}
set ::trunk_anchors {}
foreach {pattern box} $anchors {
    if {![dict exists $groups $pattern]} {
        error "place: no cells match the anchor $pattern"
    }
    lassign $box x_low x_high y_low y_high
    set rows [expr {max(1, int(($y_high - $y_low) / $row) - 1)}]
    set x_low [expr {round($x_low * $units)}]
    set x_high [expr {round($x_high * $units) - 2000}]
    set y_low [expr {round($y_low * $units)}]
    set members [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
        [dict get $groups $pattern]]
    set count [llength $members]
    set placed {}
    set index 0
    foreach inst $members {
        set pins [tile_pin_x $inst 1]
        if {[llength $pins]} {
            set x [expr {round([tcl::mathop::+ {*}$pins] / double([llength $pins]))}]
        } else {
            set x [expr {$x_low + round(($x_high - $x_low) * ($index + 0.5) / $count)}]
        }
        lappend placed [list [expr {min(max($x, $x_low), $x_high)}] $inst]
        incr index
    }
    set rank 0
    foreach entry [lsort -integer -index 0 $placed] {
        lassign $entry x inst
        set y [expr {$y_low + ($rank % $rows) * round($row * $units)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::trunk_anchors $inst
        incr rank
    }
}
puts "place: [llength $::trunk_anchors] trunk cells anchored"
if {[llength $::trunk_anchors] < 2000} {
    error "place: only [llength $::trunk_anchors] trunk cells matched the anchors"
}
