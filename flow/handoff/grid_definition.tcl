read_db $::env(GRID_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [string trimright [string trimright [format %.4f [expr {double($value) / $::units}]] 0] .]
}

proc json_list {values} {
  return "\[[join $values {, }]\]"
}

proc json_box {box} {
  return [json_list [lmap value $box {microns $value}]]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [json_list [list [microns [$point getX]] [microns [$point getY]]]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
append json "{\n"
append json "  \"design\": \"[$block getName]\",\n"
append json "  \"database\": \"$::env(GRID_DB)\",\n"
append json "  \"units\": \"um\",\n"
append json "  \"die\": [json_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]],\n"
append json "  \"die_outline\": [json_list $outline],\n"
append json "  \"core\": [json_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]],\n"

# supply nets
set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {![llength $supplies]} {
  error "grid: $::env(GRID_DB) has no power or ground net"
}
append json "  \"supplies\": \[\n"
set rows {}
foreach net $supplies {
  lappend rows "    {\"net\": \"[$net getName]\", \"use\": \"[string tolower [$net getSigType]]\"}"
}
append json "[join $rows ",\n"]\n  \],\n"

# straps and vias of each supply net
# A strap is grouped by layer, shape, direction and width. Its position is
# the centre across it, measured from the core's lower left corner, which is
# where pdngen measures its offsets from.
set straps {}
set vias {}
foreach net $supplies {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict set vias [$via getName] via $via
        dict update vias [$via getName] entry {
          dict incr entry $name
        }
        continue
      }
      set shape [string tolower [$box getWireShapeType]]
      if {$shape ni {stripe followpin ring}} continue
      if {[$box getDX] >= [$box getDY]} {
        set key [list [[$box getTechLayer] getName] $shape horizontal [$box getDY]]
        set centre [expr {([$box yMin] + [$box yMax]) / 2 - $core_y}]
        set span [list [$box xMin] [$box xMax]]
      } else {
        set key [list [[$box getTechLayer] getName] $shape vertical [$box getDX]]
        set centre [expr {([$box xMin] + [$box xMax]) / 2 - $core_x}]
        set span [list [$box yMin] [$box yMax]]
      }
      dict lappend straps $key [list $name $centre {*}$span]
    }
  }
}
if {![dict size $straps]} {
  error "grid: $::env(GRID_DB) has no supply straps"
}

# A strap's pitch is the distance to the next strap of its net, listed with
# how often it occurs, most often first. Gaps over the tiles, the macros and
# the notch show as the rarer pitches.
proc pitches {centres} {
  set counts {}
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    dict incr counts [expr {$high - $low}]
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 0 [lmap {pitch count} $counts {list $pitch $count}]]]
  return [json_list [lmap pair $ranked {json_list [list [microns [lindex $pair 0]] [lindex $pair 1]]}]]
}

append json "  \"straps\": \[\n"
set rows {}
foreach key [lsort -dictionary [dict keys $straps]] {
  lassign $key layer shape direction width
  set nets {}
  foreach net $supplies {
    set name [$net getName]
    set centres {}
    set low {}
    set high {}
    foreach strap [dict get $straps $key] {
      lassign $strap owner centre from to
      if {$owner ne $name} continue
      lappend centres $centre
      lappend low $from
      lappend high $to
    }
    if {![llength $centres]} continue
    set centres [lsort -integer -unique $centres]
    lappend nets [format {{"net": "%s", "count": %d, "offset": %s, "last": %s, "span": %s, "pitches": %s}} \
      $name [llength $centres] [microns [lindex $centres 0]] [microns [lindex $centres end]] \
      [json_box [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]] [pitches $centres]]
  }
  lappend rows [format "    {\"layer\": \"%s\", \"shape\": \"%s\", \"direction\": \"%s\", \"width\": %s, \"nets\": \[\n      %s\]}" \
    $layer $shape $direction [microns $width] [join $nets ",\n      "]]
}
append json "[join $rows ",\n"]\n  \],\n"

# via arrays, from the cut shapes of each via
append json "  \"vias\": \[\n"
set rows {}
foreach name [lsort -dictionary [dict keys $vias]] {
  set via [dict get $vias $name via]
  set cuts {}
  set metals {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      lappend cuts $box
    } else {
      dict set metals [$layer getRoutingLevel] [$layer getName]
    }
  }
  set xs [lsort -integer -unique [lmap box $cuts {$box xMin}]]
  set ys [lsort -integer -unique [lmap box $cuts {$box yMin}]]
  set cut [lindex $cuts 0]
  set pitch_x [expr {[llength $xs] > 1 ? [microns [expr {[lindex $xs 1] - [lindex $xs 0]}]] : "null"}]
  set pitch_y [expr {[llength $ys] > 1 ? [microns [expr {[lindex $ys 1] - [lindex $ys 0]}]] : "null"}]
  set levels [lsort -integer [dict keys $metals]]
  set counts {}
  foreach net $supplies {
    if {[dict exists $vias $name [$net getName]]} {
      lappend counts "\"[$net getName]\": [dict get $vias $name [$net getName]]"
    }
  }
  lappend rows [format {    {"name": "%s", "bottom": "%s", "cut": "%s", "top": "%s", "rows": %d, "columns": %d, "cut_size": %s, "cut_pitch": %s, "count": {%s}}} \
    $name [dict get $metals [lindex $levels 0]] $cut_layer [dict get $metals [lindex $levels end]] \
    [llength $ys] [llength $xs] [json_list [list [microns [$cut getDX]] [microns [$cut getDY]]]] \
    [json_list [list $pitch_x $pitch_y]] [join $counts {, }]]
}
append json "[join $rows ",\n"]\n  \],\n"

# supply pins
append json "  \"pins\": \[\n"
set rows {}
set pin_boxes {}
foreach net $supplies {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    error "grid: $name has no supply pin in $::env(GRID_DB)"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [json_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      dict lappend pin_boxes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend rows [format "    {\"net\": \"%s\", \"layers\": %s, \"count\": %d, \"shapes\": \[\n      %s\]}" \
    $name [json_list [lmap layer [lsort -unique [lmap pin [dict get $pin_boxes $name] {lindex $pin 0}]] {string cat \" $layer \"}]] \
    [llength $shapes] [join $shapes ",\n      "]]
}
append json "[join $rows ",\n"]\n  \]"

# bumps and source points of a level fed from bumps
# The lattice is taken from the floorplan's own geometry script, and every
# bump must have a supply pin of its net under its pad.
if {[info exists ::env(GRID_GEOMETRY)] && $::env(GRID_GEOMETRY) ne ""} {
  source $::env(GRID_GEOMETRY)
  ::floorplan::derive
  set half [expr {round($::floorplan::bump_pad / 2 * $units)}]
  set rows {}
  foreach bump [::floorplan::bumps] {
    lassign $bump net x y
    set centre_x [expr {round($x * $units)}]
    set centre_y [expr {round($y * $units)}]
    set under 0
    foreach pin [dict get $pin_boxes $net] {
      lassign $pin layer x0 y0 x1 y1
      if {$x0 >= $centre_x - $half && $x1 <= $centre_x + $half && $y0 >= $centre_y - $half && $y1 <= $centre_y + $half} {
        incr under
      }
    }
    if {!$under} {
      error "grid: the $net bump at ([format %.3f $x], [format %.3f $y]) has no supply pin under its pad"
    }
    lappend rows [format {{"net": "%s", "x": %s, "y": %s, "pins": %d}} $net [microns $centre_x] [microns $centre_y] $under]
  }
  append json ",\n  \"bumps\": {\"pitch\": $::floorplan::bump_pitch, \"pad\": $::floorplan::bump_pad, \"count\": [llength $rows], \"list\": \[\n"
  append json "    [join $rows ",\n    "]\n  \]}"
}

# The floorplan writes the source points for sign-off, one TOML line a net.
if {[info exists ::env(GRID_SOURCES)] && $::env(GRID_SOURCES) ne ""} {
  set stream [open $::env(GRID_SOURCES)]
  set rows {}
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net points]} {
      error "grid: unread line in $::env(GRID_SOURCES): $line"
    }
    set points [regexp -all -inline {\["[^"]+", [-0-9.]+, [-0-9.]+\]} $points]
    if {![llength $points]} {
      error "grid: no source points for $net in $::env(GRID_SOURCES)"
    }
    lappend rows "    \"$net\": \[\n      [join $points ",\n      "]\]"
  }
  close $stream
  append json ",\n  \"sources\": {\n    \"file\": \"$::env(GRID_SOURCES)\",\n"
  append json "[join $rows ",\n"]\n  }"
}

append json "\n}\n"
set stream [open $::env(GRID_FILE) w]
puts -nonewline $stream $json
close $stream
puts "grid: wrote $::env(GRID_FILE)"
