# The top's clock trunk, built by hand from the floorplan before the tree
# builder runs: the clock mux beside the clk pin, a spine of buffers along
# the middle of the trunk region with a stop under each pair column, a drop
# from each stop to the tiles' clock pins in the pair's channel, and, on a
# second spine, a tap for the top's registers and a feed for its clock
# gates at each stop and in the west column. The tree builder then builds only below the taps and
# the clock gates.

# Repeaters stand at most 120 um apart. On M5 at the slow corner a BUFx16f
# takes about 30 ps and 120 um of wire as much again, which is near the
# least delay for each micron. The trunk is built of the fastest flavour,
# whose leakage in a few dozen cells does not count. The tree builder leaves alone a net whose
# driver was inserted for timing (CTS-0105), so the trunk's buffers are
# marked as cells of the netlist.
set ::clock_trunk_hop 120.0
set ::clock_trunk_cell BUFx16f_ASAP7_75t_SL

proc trunk_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sta_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

proc iterm_centre {iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

# A buffer at x y drives the given pins, and repeaters stand at equal
# steps of at most a hop on the way back to the driver at from_x from_y,
# first along y and then along x. The input pin of the buffer nearest the
# driver is returned.
proc trunk_branch {name cell iterms x y from_x from_y} {
    set length [expr {abs($from_x - $x) + abs($from_y - $y)}]
    set step [expr {$length / max(1, ceil($length / $::clock_trunk_hop))}]
    set index 0
    while 1 {
        # insert_buffer appends a number to the names that it is given
        set buffer ${name}_$index
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [sta_pins $iterms] \
            -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net]]
        $inst setSourceType NETLIST
        lappend ::clock_trunk_cells $inst
        if {$index == 0} {
            set ::clock_branch_end $inst
        }
        set iterms [list [$inst findITerm A]]
        set cell $::clock_trunk_cell
        incr index

        set rise [expr {$from_y - $y}]
        set run [expr {$from_x - $x}]
        if {abs($rise) + abs($run) <= $step + 0.01} {
            return [lindex $iterms 0]
        }
        set left $step
        if {abs($rise) > 0} {
            set move [expr {min($left, abs($rise))}]
            set y [expr {$y + ($rise > 0 ? $move : -$move)}]
            set left [expr {$left - $move}]
        }
        if {$left > 0} {
            set x [expr {$x + ($run > 0 ? min($left, $run) : max(-$left, $run))}]
        }
    }
}

# A region's registers hang on a tap, below which the tree builder builds.
# Its clock gates hang on a buffer of their own among them, with no tree
# above them, so that a gated register passes one tree, as a free one does.
# A column's tap and feed are kept in the trunk, below top_y, since the
# centre of registers above and below a pair of tiles lies on a tile.
proc region_branches {name members from_x from_y {top_y 1e9}} {
    set registers {}
    set gates {}
    foreach iterm $members {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    set pins {}
    lassign [iterm_centre $registers] x y
    set y [expr {min($y, $top_y)}]
    lappend pins [trunk_branch clock_tap_$name $::clock_trunk_cell $registers $x $y $from_x $from_y]
    lappend ::clock_taps [$::clock_branch_end getName]
    if {[llength $gates] > 0} {
        lassign [iterm_centre $gates] x y
        set y [expr {min($y, $top_y)}]
        lappend pins [trunk_branch clock_gates_$name $::clock_trunk_cell $gates $x $y $from_x $from_y]
        lappend ::clock_gate_feeds [$::clock_branch_end getName]
    }
    return $pins
}

proc build_clock_trunk {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    ::floorplan::derive
    set ::clock_trunk_cells {}
    set ::clock_taps {}
    set ::clock_gate_feeds {}

    # root beside the port
    set mux [$block findInst u_clk_mux.u_select]
    set root [[$mux findITerm Y] getNet]
    lassign [iterm_centre [list [$mux findITerm Y]]] root_x
    set spine_y [expr {$::floorplan::trunk / 2}]

    # loads of the root
    # Tile clock pins are grouped by column, registers and clock gates by
    # region: the west column on its own, and the trunk's by the nearest
    # pair column in x.
    set tiles {}
    set west {}
    set trunk {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend tiles [[$iterm getBBox] xCenter] $iterm
        } elseif {[lindex [$inst getLocation] 0] < [trunk_dbu $::floorplan::west_column]} {
            lappend west $iterm
        } else {
            lappend trunk $iterm
        }
    }
    if {[dict size $tiles] != 3} {
        error "clock trunk: tile clock pins stand in [dict size $tiles] columns, not 3"
    }
    set stops {}
    foreach column_x [lsort -integer [dict keys $tiles]] {
        lappend stops [expr {double($column_x) / $dbu}]
    }
    set regions {}
    foreach iterm $trunk {
        lassign [iterm_centre [list $iterm]] x
        set nearest 0
        for {set i 1} {$i < [llength $stops]} {incr i} {
            if {abs($x - [lindex $stops $i]) < abs($x - [lindex $stops $nearest])} {
                set nearest $i
            }
        }
        dict lappend regions $nearest $iterm
    }

    # drops and taps of each column
    # The drop stands in the channel of the south pair. The north-west pair
    # is fed from it straight up over the two tiles between the channels,
    # through a repeater in the row gap between the pairs.
    set gap_y [expr {$::floorplan::half_height + $::floorplan::row_gap / 2}]
    set trunk_top [expr {$::floorplan::trunk - 2.0}]
    set tile_loads {}
    set register_loads {}
    for {set column 0} {$column < [llength $stops]} {incr column} {
        set x [lindex $stops $column]
        set south {}
        set north {}
        foreach iterm [dict get $tiles [lindex [lsort -integer [dict keys $tiles]] $column]] {
            if {[[$iterm getBBox] yCenter] < [trunk_dbu $::floorplan::half_height]} {
                lappend south $iterm
            } else {
                lappend north $iterm
            }
        }
        lassign [iterm_centre $south] south_x south_y
        set drop_loads $south
        if {[llength $north] > 0} {
            lassign [iterm_centre $north] north_x north_y
            set gap_pin [trunk_branch clock_drop_${column}_north $::clock_trunk_cell \
                $north $north_x $north_y $north_x $gap_y]
            lappend drop_loads [trunk_branch clock_gap_$column $::clock_trunk_cell \
                [list $gap_pin] $north_x $gap_y $south_x $south_y]
        }
        lappend tile_loads [trunk_branch clock_drop_$column $::clock_trunk_cell $drop_loads \
            $south_x $south_y $x $spine_y]
        set loads {}
        if {[dict exists $regions $column]} {
            set loads [region_branches $column [dict get $regions $column] $x $spine_y $trunk_top]
        }
        lappend register_loads $loads
    }

    # west column
    lset register_loads 0 [concat [lindex $register_loads 0] [region_branches west $west [lindex $stops 0] $spine_y]]

    # spines
    # The tiles and the registers have a spine each, with a stop under each
    # pair column fed from the root on a branch of its own. The registers'
    # spine hangs on a buffer of its own at the root, in front of which the
    # balance step puts the delay that all registers share, so that it is
    # common to both ends of every path between them.
    set tile_pins {}
    set register_pins {}
    for {set i 0} {$i < [llength $stops]} {incr i} {
        lappend tile_pins [trunk_branch clock_stop_$i $::clock_trunk_cell [lindex $tile_loads $i] \
            [lindex $stops $i] $spine_y $root_x $spine_y]
        if {[llength [lindex $register_loads $i]] > 0} {
            lappend register_pins [trunk_branch clock_register_stop_$i $::clock_trunk_cell \
                [lindex $register_loads $i] [lindex $stops $i] $spine_y $root_x $spine_y]
        }
    }
    set register_root [trunk_branch clock_registers $::clock_trunk_cell $register_pins $root_x $spine_y \
        $root_x $spine_y]
    set ::clock_register_root [$::clock_branch_end getName]
    set root_y [expr {double([lindex [$mux getLocation] 1]) / $dbu}]
    trunk_branch clock_root $::clock_trunk_cell [concat $tile_pins [list $register_root]] $root_x $spine_y \
        $root_x $root_y

    # legal places, then held
    # The mux stays at the clk pin, where placement left it, and the trunk
    # where it was put. The resizer leaves clock nets alone, so they need
    # no dont_touch, which would also stop the balance chains.
    detailed_placement
    foreach inst [concat [list $mux] $::clock_trunk_cells] {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts [format "clock trunk: %s at %.2f %.2f" [$inst getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]]
    }
}
