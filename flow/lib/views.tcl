read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)
set block [ord::get_db_block]

# lef
# Every routing layer of the block is closed over the whole die, so the top
# routes only above it. The whole-layer obstruction that OpenROAD writes
# also covers the pins, which the top's router then cannot reach, so the pin
# layer keeps an opening up to two pitches to each side of each pin and one
# pitch above it. With one pitch to each side, the top's pin access found no
# access point on some tiles (DRT-0073).
if {[info exists ::env(VIEW_LEF)]} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  # The abstract is edited in a scratch file, so that a failed check below
  # leaves no view behind.
  set scratch $::env(VIEW_LEF).tmp
  write_abstract_lef -bloat_occupied_layers $scratch

  set pin_layer [$tech findLayer $::env(PIN_LAYER)]
  set pitch [$pin_layer getPitch]
  set reach 0
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer && [$box yMin] == [$die yMin]} {
          set reach [expr {max($reach, [$box yMax] + $pitch)}]
          lappend pins [list [$box xMin] [$box xMax] [$bterm getNet]]
        }
      }
    }
  }

  # pin layer metal of the routed layout along the pin edge
  # Vias are taken at their full extent over all their layers.
  set edge_shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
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
          if {[$via getTopLayer] ne $pin_layer && [$via getBottomLayer] ne $pin_layer} continue
        } elseif {[$shape getTechLayer] ne $pin_layer} {
          continue
        }
        if {[$shape yMin] < $reach} {
          lappend edge_shapes [list [$shape xMin] [$shape xMax] [$shape yMin] $net]
        }
      }
    }
  }

  # openings
  # Each side of an opening is two pitches wide. Where the layout has metal
  # of another net in the outer pitch, that pitch is closed from one pitch
  # below that metal upwards, or wholly if that leaves nothing. The inner
  # pitch must be clear.
  set openings {}
  set caps {}
  foreach pin $pins {
    lassign $pin pin_low pin_high owner
    set left_floor $reach
    set right_floor $reach
    foreach shape $edge_shapes {
      lassign $shape shape_low shape_high shape_bottom net
      if {$net eq $owner} continue
      if {$shape_high > $pin_low - $pitch && $shape_low < $pin_high + $pitch} {
        error "views: [$net getName] has $::env(PIN_LAYER) metal at $shape_low $shape_bottom beside the pin of [$owner getName]"
      }
      if {$shape_high > $pin_low - 2 * $pitch && $shape_low < $pin_low - $pitch} {
        set left_floor [expr {min($left_floor, $shape_bottom - $pitch)}]
      }
      if {$shape_high > $pin_high + $pitch && $shape_low < $pin_high + 2 * $pitch} {
        set right_floor [expr {min($right_floor, $shape_bottom - $pitch)}]
      }
    }
    set low [expr {$pin_low - ($left_floor > 0 ? 2 : 1) * $pitch}]
    set high [expr {$pin_high + ($right_floor > 0 ? 2 : 1) * $pitch}]
    lappend openings [list $low $high]
    if {$left_floor > 0 && $left_floor < $reach} {
      lappend caps [list $low $left_floor [expr {$pin_low - $pitch}] $reach]
    }
    if {$right_floor > 0 && $right_floor < $reach} {
      lappend caps [list [expr {$pin_high + $pitch}] $right_floor $high $reach]
    }
  }
  puts "views: [llength $openings] openings, [llength $caps] sides partly closed over metal of other nets, [llength $edge_shapes] shapes along the pin edge"

  set rects [list [list [$die xMin] $reach [$die xMax] [$die yMax]]]
  set from [$die xMin]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening low high
    if {$low > $from} {
      lappend rects [list $from [$die yMin] $low $reach]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < [$die xMax]} {
    lappend rects [list $from [$die yMin] [$die xMax] $reach]
  }
  lappend rects {*}$caps
  set text ""
  foreach rect $rects {
    append text "     RECT "
    foreach value $rect {
      append text " [format %.3f [expr {double($value) / $dbu}]]"
    }
    append text " ;\n"
  }

  set stream [open $scratch]
  set lef [read $stream]
  close $stream
  file delete $scratch
  set pattern "(\n    LAYER $::env(PIN_LAYER) ;\n)     RECT \[^\n\]*\n"
  if {![regsub $pattern $lef "\\1$text" lef]} {
    error "views: no whole-layer obstruction on $::env(PIN_LAYER) in $scratch"
  }
  set stream [open $::env(VIEW_LEF) w]
  puts -nonewline $stream $lef
  close $stream
  exit
}

# liberty
# A session loads one corner only, because with several corners loaded
# every view gets the slow corner's clock-to-output.
switch $::env(VIEW_CORNER) {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "views: unknown corner $::env(VIEW_CORNER)" }
}
foreach library $libraries {
  read_liberty $library
}

# The timing model counts a driving cell on the clock port into every arc,
# so the SDC is read with set_driving_cell turned off.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell

source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $::env(VIEW_DB)]} {
  set_propagated_clock [all_clocks]
}

# The top times the tile's clock from its own port, so the source latency
# in the view is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)
