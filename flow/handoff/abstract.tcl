read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# whole-layer abstract
# OpenROAD closes every occupied layer over the die's bounding box, which
# also covers the notch and the pins. The obstruction is therefore drawn
# again below from the outline's rectangles, with an opening at each
# signal pin, and the writer's is replaced.
set scratch $::env(VIEW_LEF).tmp
write_abstract_lef -bloat_occupied_layers $scratch
set stream [open $scratch]
set lef [read $stream]
close $stream
file delete $scratch

# outline as rectangles
# The die polygon is cut into horizontal bands at each of its y coordinates.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set levels [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set outline {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [list $left $low $right $high]
  }
}

# openings at the signal pins
# Each pin on a die edge keeps its layer open two pitches to each side and
# one pitch beyond its inner end, as in the tile's abstract, so that the
# router finds an access point. The opening is a cut into a band along that
# edge, whose depth is the deepest pin of the edge and one pitch.
set openings {}
set bands {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set pitch [[$box getTechLayer] getPitch]
      if {[$box yMin] == [$die yMin]} {
        set edge south
        set depth [expr {[$box yMax] - [$die yMin] + $pitch}]
        set opening [list [expr {[$box xMin] - 2 * $pitch}] [$die yMin] [expr {[$box xMax] + 2 * $pitch}] [expr {[$box yMax] + $pitch}]]
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set depth [expr {[$box xMax] - [$die xMin] + $pitch}]
        set opening [list [$die xMin] [expr {[$box yMin] - 2 * $pitch}] [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + 2 * $pitch}]]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set depth [expr {[$die xMax] - [$box xMin] + $pitch}]
        set opening [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - 2 * $pitch}] [$die xMax] [expr {[$box yMax] + 2 * $pitch}]]
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set depth [expr {[$die yMax] - [$box yMin] + $pitch}]
        set opening [list [expr {[$box xMin] - 2 * $pitch}] [expr {[$box yMin] - $pitch}] [expr {[$box xMax] + 2 * $pitch}] [$die yMax]]
      } else {
        error "abstract: the pin of [$bterm getName] on $layer lies off the die's edges"
      }
      dict lappend openings $layer [list $edge {*}$opening [$bterm getNet]]
      dict lappend pins [list $layer [$bterm getNet]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $bands $layer $edge] || [dict get $bands $layer $edge] < $depth} {
        dict set bands $layer $edge $depth
      }
    }
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

proc band {layer edge} {
  global die bands
  set depth [dict get $bands $layer $edge]
  switch $edge {
    south { return [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]] }
    north { return [list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]] }
    west { return [list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]] }
    east { return [list [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax]] }
  }
}

proc in_band {layer box} {
  global bands
  foreach edge [dict keys [dict get $bands $layer]] {
    if {[overlap $box [band $layer $edge]]} {
      return 1
    }
  }
  return 0
}

proc on_own_pin {layer box net} {
  global pins
  if {![dict exists $pins [list $layer $net]]} {
    return 0
  }
  foreach pin [dict get $pins [list $layer $net]] {
    if {[overlap $box $pin]} {
      return 1
    }
  }
  return 0
}

# metal of other nets in the openings
# Routed wires and straps of another net that reach into an opening are
# drawn into the abstract as they lie, except where they stand on their own
# net's pin. A via is taken at its layer's wire width around its centre.
set foreign {}
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [dict exists $openings [[$box getTechLayer] getName]]} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
            if {[dict exists $openings [$layer getName]]} {
              set half [expr {[$layer getWidth] / 2}]
              lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            }
          }
        } elseif {[dict exists $openings [[$shape getTechLayer] getName]]} {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach shape $shapes {
    set layer [lindex $shape 0]
    set box [lrange $shape 1 4]
    if {![in_band $layer $box] || [on_own_pin $layer $box $net]} continue
    foreach opening [dict get $openings $layer] {
      set area [lrange $opening 1 4]
      if {[lindex $opening end] ne $net && [overlap $box $area]} {
        dict set foreign $layer [clip $box $area] 1
      }
    }
  }
}

# obstruction of one layer
# The outline's rectangles lose the bands along the edges with pins, and
# each band is closed again between its openings.
proc obstruction {layer} {
  global outline bands openings die foreign
  set rects {}
  set south 0
  set west 0
  set east 0
  set north 0
  if {[dict exists $bands $layer]} {
    dict for {edge depth} [dict get $bands $layer] {
      set $edge $depth
    }
  }
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, [$die xMin] + $west)}]
    set x1 [expr {min($x1, [$die xMax] - $east)}]
    set y0 [expr {max($y0, [$die yMin] + $south)}]
    set y1 [expr {min($y1, [$die yMax] - $north)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  if {[dict exists $bands $layer]} {
    dict for {edge depth} [dict get $bands $layer] {
      set band [band $layer $edge]
      set axis [expr {$edge in {south north} ? 0 : 1}]
      set cuts {}
      foreach opening [dict get $openings $layer] {
        if {[lindex $opening 0] eq $edge} {
          lappend cuts [list [lindex $opening [expr {1 + $axis}]] [lindex $opening [expr {3 + $axis}]]]
        }
      }
      set pieces {}
      set from [lindex $band $axis]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut low high
        if {$low > $from} {
          lappend pieces [list $from $low]
        }
        set from [expr {max($from, $high)}]
      }
      if {$from < [lindex $band [expr {2 + $axis}]]} {
        lappend pieces [list $from [lindex $band [expr {2 + $axis}]]]
      }
      foreach piece $pieces {
        set rect $band
        lset rect $axis [lindex $piece 0]
        lset rect [expr {2 + $axis}] [lindex $piece 1]
        foreach part $outline {
          if {[overlap $rect $part]} {
            lappend rects [clip $rect $part]
          }
        }
      }
    }
  }
  if {[dict exists $foreign $layer]} {
    lappend rects {*}[dict keys [dict get $foreign $layer]]
  }
  return $rects
}

proc microns {value} {
  return [string trimright [string trimright [format %.4f [expr {double($value) / $::units}]] 0] .]
}

# every occupied layer of the writer's obstruction, drawn again
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> written]} {
  error "abstract: no obstruction in the abstract of [$block getName]"
}
set drawn {}
set text ""
foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $written] {
  dict set drawn $layer [obstruction $layer]
  append text "    LAYER $layer ;\n"
  foreach rect [dict get $drawn $layer] {
    append text "     RECT  [join [lmap value $rect {microns $value}] { }] ;\n"
  }
}
regsub {\n  OBS\n.*?\n  END\n} $lef "\n  OBS\n[string map {\\ \\\\ & \\&} $text]  END\n" lef

# no signal pin may lie under an obstruction of its layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $drawn $layer]} continue
      foreach rect [dict get $drawn $layer] {
        if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rect]} {
          error "abstract: the pin of [$bterm getName] lies under the obstruction on $layer"
        }
      }
    }
  }
}

set stream [open $::env(VIEW_LEF) w]
puts -nonewline $stream $lef
close $stream
set count 0
dict for {layer list} $openings {
  incr count [llength $list]
}
set shapes 0
dict for {layer list} $foreign {
  incr shapes [dict size $list]
}
puts "abstract: $count openings on [dict keys $openings], $shapes shapes of other nets in them"
puts "abstract: done"
