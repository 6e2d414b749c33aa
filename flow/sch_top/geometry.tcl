# Floorplan geometry of sch_top, derived from the sizes of the tile and macro
# masters in the loaded libraries. All figures are in microns. The derivation
# is given in the floorplan document.

namespace eval ::floorplan {
    variable site 0.054
    variable row 0.27
    variable margin 0.54

    # regions of the top's own logic; the trunk takes any height that the
    # width leaves over in the south half
    variable trunk_min 30.24
    variable channel 11.88
    variable column_gap 4.32
    variable row_gap 4.32
    variable west_column 27.0
    variable east_strip_min 16.2

    # bump array
    variable bump_pitch 50.0
    variable bump_pad 16.0
}

proc ::floorplan::snap {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc ::floorplan::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: master $name is not in the loaded libraries"
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc ::floorplan::derive {} {
    variable site
    variable row
    variable trunk_min
    variable trunk
    variable channel
    variable column_gap
    variable row_gap
    variable west_column
    variable east_strip_min
    variable tile_width
    variable tile_height
    variable ram_width
    variable ram_height
    variable tile_pitch_x
    variable pair_height
    variable half_height
    variable height
    variable width
    variable east_strip

    lassign [master_size sch_tile] tile_width tile_height
    lassign [master_size fakeregfile_32x46] ram_width ram_height

    # one pair is the lower tile, the shared channel and the upper tile
    set tile_pitch_x [snap [expr {$tile_width + $column_gap}] $site]
    set pair_height [expr {[snap $tile_height $row] * 2 + $channel}]

    # the south half holds the trunk and one pair row; three pair columns
    # lie between the west column and the east strip, and W = 2H
    set south [expr {$trunk_min + $pair_height}]
    set across [expr {$west_column + 2 * $tile_pitch_x + $tile_width + $east_strip_min}]
    set half_height [snap [expr {max($south, $across / 4.0)}] $row]
    set height [expr {2 * $half_height}]
    set width [expr {2 * $height}]
    set east_strip [expr {$width - $west_column - 2 * $tile_pitch_x - $tile_width}]
    set trunk [expr {$half_height - $pair_height}]

    # the north-west pair must fit below the north edge
    set north [expr {$half_height + $row_gap + $pair_height}]
    if {$north > $height} {
        error "floorplan: the north-west pair ends at $north, above the outline at $height"
    }
}

# die and core outlines, with the north-east quadrant notched out
proc ::floorplan::die_polygon {} {
    variable width
    variable height
    variable half_height
    set half_width [expr {$width / 2}]
    return [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
}

proc ::floorplan::core_polygon {} {
    variable width
    variable height
    variable half_height
    variable margin
    set m $margin
    set half_width [expr {$width / 2}]
    return [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$half_height - $m}] \
        [expr {$half_width - $m}] [expr {$half_height - $m}] [expr {$half_width - $m}] [expr {$height - $m}] \
        $m [expr {$height - $m}]]
}

# lower-left corner and orientation of each tile: pair column, and whether
# the tile is the lower (FS, pins up) or upper (N, pins down) one
proc ::floorplan::tile_site {index} {
    variable west_column
    variable tile_pitch_x
    variable tile_height
    variable trunk
    variable channel
    variable half_height
    variable row_gap
    variable row
    set column [expr {$index < 6 ? $index / 2 : 0}]
    set base [expr {$index < 6 ? $trunk : $half_height + $row_gap}]
    set x [expr {$west_column + $column * $tile_pitch_x}]
    if {$index % 2 == 0} {
        return [list $x $base MX]
    }
    return [list $x [expr {$base + [snap $tile_height $row] + $channel}] R0]
}

# centres of the bumps over the outline; the lattice is aligned on the notch
# corner, so no pad straddles the notch, and the checkerboard starts with VDD
proc ::floorplan::bumps {} {
    variable width
    variable height
    variable half_height
    variable bump_pitch
    set half_width [expr {$width / 2}]
    set x0 [expr {fmod($half_width - $bump_pitch / 2, $bump_pitch)}]
    set y0 [expr {fmod($half_height - $bump_pitch / 2, $bump_pitch)}]
    set found {}
    for {set i 0} {$x0 + $i * $bump_pitch < $width} {incr i} {
        for {set j 0} {$y0 + $j * $bump_pitch < $height} {incr j} {
            set x [expr {$x0 + $i * $bump_pitch}]
            set y [expr {$y0 + $j * $bump_pitch}]
            if {$x > $half_width && $y > $half_height} continue
            set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            lappend found [list $net $x $y]
        }
    }
    return $found
}

# region of the floorplan document at a point
proc ::floorplan::region {x y} {
    namespace upvar ::floorplan west_column west_column trunk trunk width width east_strip east_strip \
        half_height half_height row_gap row_gap pair_height pair_height tile_width tile_width \
        tile_height tile_height row row channel channel
    set tile_row [::floorplan::snap $tile_height $row]
    set south_channel [expr {$trunk + $tile_row}]
    set north_channel [expr {$half_height + $row_gap + $tile_row}]
    if {$x < $west_column} {
        return "west column"
    } elseif {$y < $trunk} {
        return trunk
    } elseif {$x >= $width - $east_strip} {
        return "east strip"
    } elseif {$y >= $half_height && ($x >= $west_column + $tile_width || $y >= $half_height + $row_gap + $pair_height)} {
        return "north region"
    } elseif {($y >= $south_channel && $y < $south_channel + $channel)
              || ($y >= $north_channel && $y < $north_channel + $channel)} {
        return channels
    }
    return "column and row gaps"
}
