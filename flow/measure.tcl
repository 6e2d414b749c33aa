proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "measure: $name is not set"
  }
  return $::env($name)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc row {name value} {
  lappend ::table [format "%-28s %s" $name $value]
}

proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

set database [setting MEASURE_DB]
set out_dir [setting MEASURE_DIR]
if {![file isfile $database]} {
  error "measure: no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "measure: $database holds no block"
}
set design [$block getName]
if {$design ni {sch_tile sch_top}} {
  error "measure: no measurements are defined for $design"
}
set ::dbu [$block getDbUnitsPerMicron]
set out [file join $out_dir $design.txt]
file mkdir $out_dir
file delete $out
set ::table [list "$design, $database" ""]

# outline
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners [odb::Points_size $points]
if {$corners < 4} {
  error "measure: the die outline has $corners points"
}
set twice_area 0.0
for {set k 0} {$k < $corners} {incr k} {
  set here [odb::Points_get $points $k]
  set next [odb::Points_get $points [expr {($k + 1) % $corners}]]
  set twice_area [expr {$twice_area + [um [$here x]] * [um [$next y]] - [um [$next x]] * [um [$here y]]}]
}
set die_area [expr {abs($twice_area) / 2}]
if {$die_area <= 0} {
  error "measure: the die outline encloses no area"
}
row "outline (um)" [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
row "die area (um2)" [format "%.2f" $die_area]

# standard cells by threshold flavour, without fill, decap and taps
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
set left_out_types {CORE_SPACER CORE_WELLTAP}
set cells [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set left_cells [dict create tap 0 fill 0 decap 0]
set left_areas [dict create tap 0.0 fill 0.0 decap 0.0]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict lappend macros $name $inst
  } elseif {$type in $left_out_types} {
    if {[string match DECAP* $name]} {
      set kind decap
    } elseif {[string match FILLER* $name]} {
      set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind tap
    } else {
      error "measure: [$inst getName] (master $name, class $type) is neither fill, decap nor tap"
    }
    dict incr left_cells $kind
    dict set left_areas $kind [expr {[dict get $left_areas $kind] + $area}]
  } elseif {$type in $counted_types} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      error "measure: [$inst getName] (master $name) has no ASAP7 threshold flavour"
    }
    dict incr cells $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
  } else {
    error "measure: [$inst getName] (master $name, class $type) is neither counted nor left out"
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $cells]]
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
if {$cell_count == 0} {
  error "measure: $design has no standard cells"
}
row "standard cells" $cell_count
row "standard cell area (um2)" [format "%.2f" $cell_area]
row "classes counted" [join $counted_types ", "]

# utilisation of the tile's core
if {$design eq "sch_tile"} {
  if {[dict size $macros]} {
    error "measure: $design holds macros ([dict keys $macros]), which the utilisation would leave out"
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    error "measure: $design has no core area"
  }
  row "core (um)" [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
  row "core area (um2)" [format "%.2f" $core_area]
  row "utilisation (%)" [format "%.2f" [share $cell_area $core_area]]
}

row "SLVT share of cells (%)" [format "%.2f" [share [dict get $cells SL] $cell_count]]
row "SLVT share of area (%)" [format "%.2f" [share [dict get $areas SL] $cell_area]]

lappend ::table "" [format "%-10s %10s %14s %10s %10s" flavour cells "area (um2)" "cells (%)" "area (%)"]
foreach flavour {R L SL} {
  lappend ::table [format "%-10s %10d %14.2f %10.2f %10.2f" $flavour [dict get $cells $flavour] \
    [dict get $areas $flavour] [share [dict get $cells $flavour] $cell_count] \
    [share [dict get $areas $flavour] $cell_area]]
}

lappend ::table "" [format "%-10s %10s %14s" "left out" cells "area (um2)"]
foreach kind {tap fill decap} {
  lappend ::table [format "%-10s %10d %14.2f" $kind [dict get $left_cells $kind] [dict get $left_areas $kind]]
}

# macros and channels of the top
if {$design eq "sch_top"} {
  lappend ::table "" [format "%-20s %10s" macro instances]
  dict for {name insts} $macros {
    lappend ::table [format "%-20s %10d" $name [llength $insts]]
  }
  if {![dict exists $macros sch_tile]} {
    error "measure: $design holds no sch_tile instance"
  }

  set tiles [dict create]
  foreach inst [dict get $macros sch_tile] {
    if {![regexp {^u_tile([0-9]+)$} [$inst getName] -> index]} {
      error "measure: tile instance [$inst getName] is not named u_tile<index>"
    }
    if {![$inst isPlaced]} {
      error "measure: [$inst getName] is not placed"
    }
    dict set tiles $index [$inst getBBox]
  }

  # Tiles 2k and 2k + 1 form a pair around one channel. The nearest tile to
  # the north that is not the partner is across a row gap, and the nearest
  # tile to the east is across a column gap.
  set gaps {}
  dict for {index box} $tiles {
    set partner [expr {$index ^ 1}]
    if {![dict exists $tiles $partner]} {
      error "measure: u_tile$index has no partner u_tile$partner"
    }
    set north {}
    set east {}
    dict for {other other_box} $tiles {
      if {$other == $index} {
        continue
      }
      set across_x [overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]
      set across_y [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]
      if {$across_x > 0 && $across_y > 0} {
        error "measure: u_tile$index and u_tile$other overlap"
      }
      if {$across_x > 0 && [$other_box yMin] >= [$box yMax]} {
        lappend north [list [expr {[$other_box yMin] - [$box yMax]}] $other]
      }
      if {$across_y > 0 && [$other_box xMin] >= [$box xMax]} {
        lappend east [list [expr {[$other_box xMin] - [$box xMax]}] $other]
      }
    }
    if {[llength $north]} {
      lassign [lindex [lsort -integer -index 0 $north] 0] gap other
      set kind [expr {$other == $partner ? "pair channel" : "row gap"}]
      lappend gaps [list $kind u_tile$index/u_tile$other $gap]
    }
    if {[llength $east]} {
      lassign [lindex [lsort -integer -index 0 $east] 0] gap other
      lappend gaps [list "column gap" u_tile$index/u_tile$other $gap]
    }
  }

  lappend ::table "" [format "%-14s %-20s %10s" gap between "width (um)"]
  foreach kind {"pair channel" "column gap" "row gap"} {
    set found [lsearch -all -inline -index 0 $gaps $kind]
    if {![llength $found]} {
      error "measure: no $kind between the tiles"
    }
    foreach gap [lsort -dictionary -index 1 $found] {
      lassign $gap kind between width
      lappend ::table [format "%-14s %-20s %10.3f" $kind $between [um $width]]
    }
  }
  set pairs [llength [lsearch -all -index 0 $gaps "pair channel"]]
  if {$pairs != [dict size $tiles] / 2} {
    error "measure: $pairs pair channels for [dict size $tiles] tiles"
  }
}

# limits
set slvt_limit [setting MEASURE_SLVT_LIMIT]
set channel_limit [setting MEASURE_CHANNEL_LIMIT]
set misses {}
set slvt [share [dict get $cells SL] $cell_count]
if {$slvt > $slvt_limit} {
  lappend misses [format "SLVT share %.2f%% of cells over %s%%" $slvt $slvt_limit]
}
if {$design eq "sch_top"} {
  foreach gap $gaps {
    lassign $gap kind between width
    if {[um $width] > $channel_limit} {
      lappend misses [format "%s %s %.3f um over %s um" $kind $between [um $width] $channel_limit]
    }
  }
}
lappend ::table "" [format "limits: SLVT share at most %s%% of cells%s" $slvt_limit \
  [expr {$design eq "sch_top" ? ", channels at most $channel_limit um" : ""}]]
foreach miss $misses {
  lappend ::table "missed: $miss"
}
lappend ::table [expr {[llength $misses] ? "MEASURE FAIL" : "MEASURE PASS"}]

set stream [open $out.tmp w]
puts $stream [join $::table \n]
close $stream
file rename -force $out.tmp $out
puts [join $::table \n]
puts "measure: wrote $out"
if {[llength $misses]} {
  exit 1
}
